# ============================================================================
# liberty_check.tcl    Arcs and corner order of the rsm models
# ============================================================================

set out     $::env(VIEWS_OUT)
set corners $::env(VIEWS_CORNERS)
set netlist $out/netlist/rsm.v
set report  $out/lib/clock_to_output.txt
set load_ff 4.0

# Arcs that each port must have in the function mode, by the first pattern that matches. Every other input
# needs setup and hold against its clock, and every output a clock-to-output arc. The resets are bounded
# by a maximum delay and have no hold check. The test pins must have no arc at all.
set port_kinds {
  clk_core     clock
  clk_ring     clock
  ina_tkeep*   unread
  inb_tkeep*   unread
  rst_core_n   reset
  rst_ring_n   reset
  test_mode    test
  scan_en      test
}

# The model also lists the supply pins, which the netlist leaves out
set supply_pins {VDD VSS}

set failures 0

proc result {name passed figure} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

# Ports of module rsm in the netlist, one name per bit: {name direction}
proc netlist_ports {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices {(?:^|\n)module\s+rsm\s*\(} $text start]} {
    error "$file has no module rsm"
  }
  set body [string range $text [lindex $start 1] end]
  set body [string range $body 0 [string first "endmodule" $body]]
  set ports {}
  foreach statement [split $body ";"] {
    if {![regexp {^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$} $statement -> direction range high low names]} {
      continue
    }
    foreach name [split [string map {" " "" "\n" ""} $names] ,] {
      if {$range eq ""} {
        lappend ports [list $name $direction]
        continue
      }
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports [list "$name\[$bit\]" $direction]
      }
    }
  }
  return $ports
}

# Delay of a table at one load, by the straight line through the two nearest indices
proc delay_at {index values load} {
  set last [expr {[llength $index] - 1}]
  set at 1
  while {$at < $last && [lindex $index $at] < $load} {
    incr at
  }
  set x0 [lindex $index $at-1]
  set x1 [lindex $index $at]
  set y0 [lindex $values $at-1]
  set y1 [lindex $values $at]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Arc types of each pin, and the clock-to-output of each output at one load, the later of rise and fall:
# {types {pin {type ...}} delays {pin {clock delay}}}
proc model_arcs {file load} {
  set types [dict create]
  set found [dict create]
  set pin ""
  set type ""
  set related ""
  set table ""
  set index {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict lappend types $pin
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      if {$pin ne ""} {
        dict lappend types $pin $type
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {$type eq "rising_edge" && [string match cell_* $table] && [regexp {values\("([^"]+)"\)} $line -> numbers]} {
      set delay [delay_at $index [split [string map {" " ""} $numbers] ,] $load]
      if {![dict exists $found $pin] || $delay > [lindex [dict get $found $pin] 1]} {
        dict set found $pin [list $related $delay]
      }
      set table ""
    }
  }
  close $channel
  return [dict create types $types delays $found]
}

proc port_kind {name direction} {
  foreach {pattern kind} $::port_kinds {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return [expr {$direction eq "output" ? "output" : "input"}]
}

# What a port lacks of its kind's arcs, or every arc that a test pin has
proc missing_arcs {kind arcs} {
  switch $kind {
    output  { set needed {rising_edge} }
    input   { set needed {setup_rising hold_rising} }
    reset   { set needed {setup_rising} }
    test    { return [expr {[llength $arcs] ? "arcs [lsort -unique $arcs]" : ""}] }
    default { return "" }
  }
  set missing [lmap type $needed { if {$type in $arcs} { continue } else { set type } }]
  return [expr {[llength $missing] ? "no $missing arc" : ""}]
}

# ----------------------------------------------------------------------------
# Ports of the block
# ----------------------------------------------------------------------------

set message ""
if {[catch {netlist_ports $netlist} ports]} {
  set message $ports
  set ports {}
}
set outputs [lsort -dictionary [lmap port $ports { if {[lindex $port 1] eq "output"} { lindex $port 0 } else { continue } }]]
if {$message eq ""} {
  set message "[llength $ports] ports in $netlist, [llength $outputs] of them outputs"
}
result ports [expr {[llength $ports] > 0}] $message

# ----------------------------------------------------------------------------
# Each model in OpenSTA
# ----------------------------------------------------------------------------

set delays [dict create]
set conditions [dict create]
foreach corner $corners {
  set file $out/lib/rsm_$corner.lib
  if {![file readable $file]} {
    result load/$corner 0 "$file is missing"
    continue
  }
  if {[catch {read_liberty $file} message]} {
    result load/$corner 0 $message
    continue
  }
  set cell [get_lib_cells -quiet rsm_$corner/rsm]
  set pins [llength [get_lib_pins -quiet rsm_$corner/rsm/*]]
  result load/$corner [expr {[llength $cell] == 1 && $pins > 0}] "cell rsm_$corner/rsm with $pins pins"

  set text [read [set channel [open $file]] 4000]
  close $channel
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
  dict set conditions $corner "$voltage V, $temperature C"

  set model [model_arcs $file $load_ff]
  dict set delays $corner [dict get $model delays]
  set types [dict get $model types]

  # Every port of the netlist with the arcs of its kind, and no pin that the netlist lacks
  set misses {}
  foreach port $ports {
    lassign $port name direction
    if {![dict exists $types $name]} {
      lappend misses "$name is not in the model"
      continue
    }
    set miss [missing_arcs [port_kind $name $direction] [dict get $types $name]]
    if {$miss ne ""} {
      lappend misses "$name: $miss"
    }
  }
  set names [lmap port $ports { lindex $port 0 }]
  foreach pin [dict keys $types] {
    if {$pin ni $names && $pin ni $supply_pins} {
      lappend misses "$pin is not in the netlist"
    }
  }
  result arcs/$corner [expr {[llength $ports] > 0 && ![llength $misses]}] \
    "[llength $ports] ports, arcs missing: [llength $misses]"
  foreach miss [lrange $misses 0 9] {
    puts "       $miss"
  }
}

# ----------------------------------------------------------------------------
# Clock-to-output from slow to fast
# ----------------------------------------------------------------------------

set order [lmap corner {slow typical fast} { if {[dict exists $delays $corner]} { set corner } else { continue } }]
if {[llength $order] < 2 || [lindex $order 0] ne "slow" || [lindex $order end] ne "fast"} {
  result order 0 "a slow and a fast model are needed, found [dict keys $delays]"
} elseif {![llength $outputs]} {
  result order 0 "no outputs in the netlist"
} else {
  set voltages [lmap corner $order { lindex [dict get $conditions $corner] 0 }]
  result conditions [expr {$voltages eq [lsort -real -unique $voltages]}] \
    "nominal supply [join $voltages { V, }] V from [join $order { to }]"

  set misses {}
  foreach pin $outputs {
    set previous ""
    foreach corner $order {
      if {![dict exists $delays $corner $pin]} {
        lappend misses "$pin has no arc at $corner"
        break
      }
      set delay [lindex [dict get $delays $corner $pin] 1]
      if {$previous ne "" && $delay >= $previous} {
        lappend misses "$pin [format %.1f $delay] ps at $corner"
      }
      set previous $delay
    }
  }
  result order [expr {![llength $misses]}] \
    "[llength $outputs] outputs faster at each corner from [join $order { to }]; [llength $misses] not"
  foreach miss [lrange $misses 0 9] {
    puts "       $miss"
  }

  set channel [open $report w]
  puts $channel [format "%-20s %-10s %s" "Output" "Clock" [join [lmap corner $order { format %10s $corner }] " "]]
  foreach corner $order {
    set values [lmap entry [dict values [dict get $delays $corner]] { lindex $entry 1 }]
    if {![llength $values]} {
      set values 0
    }
    lappend smallest [format %10.1f [tcl::mathfunc::min {*}$values]]
    lappend largest  [format %10.1f [tcl::mathfunc::max {*}$values]]
  }
  puts $channel [format "%-20s %-10s %s" "(least)" "" [join $smallest " "]]
  puts $channel [format "%-20s %-10s %s" "(most)" "" [join $largest " "]]
  foreach pin $outputs {
    set columns [lmap corner $order {
      if {[dict exists $delays $corner $pin]} {
        format %10.1f [lindex [dict get $delays $corner $pin] 1]
      } else {
        format %10s -
      }
    }]
    set clock [expr {[dict exists $delays slow $pin] ? [lindex [dict get $delays slow $pin] 0] : "-"}]
    puts $channel [format "%-20s %-10s %s" $pin $clock [join $columns " "]]
  }
  close $channel

  foreach corner $order {
    puts [format "       %-8s %-14s clock-to-output %s to %s ps at %.0f fF" $corner [dict get $conditions $corner] \
      [string trim [lindex $smallest [lsearch $order $corner]]] [string trim [lindex $largest [lsearch $order $corner]]] $load_ff]
  }
}

if {$failures} {
  puts "Liberty check: $failures failed"
  exit 1
}
puts "Liberty check: all passed"
