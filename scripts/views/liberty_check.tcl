# ============================================================================
# liberty_check.tcl    Loading and corner order of the rsm models
# ============================================================================

set out     $::env(VIEWS_OUT)
set corners $::env(VIEWS_CORNERS)
set report  $out/lib/clock_to_output.txt
set load_ff 4.0

set failures 0

proc result {name passed figure} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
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

# Clock-to-output of each output pin at one load, the later of rise and fall: {pin {clock delay}}
proc clock_to_output {file load} {
  set found [dict create]
  set pin ""
  set type ""
  set related ""
  set table ""
  set index {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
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
  return $found
}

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

  dict set delays $corner [clock_to_output $file $load_ff]
  result outputs/$corner [expr {[dict size [dict get $delays $corner]] > 0}] \
    "[dict size [dict get $delays $corner]] outputs with a clock-to-output arc"
}

# ----------------------------------------------------------------------------
# Clock-to-output from slow to fast
# ----------------------------------------------------------------------------

set order [lmap corner {slow typical fast} { if {[dict exists $delays $corner]} { set corner } else { continue } }]
if {[llength $order] < 2 || [lindex $order 0] ne "slow" || [lindex $order end] ne "fast"} {
  result order 0 "a slow and a fast model are needed, found [dict keys $delays]"
} else {
  set voltages [lmap corner $order { lindex [dict get $conditions $corner] 0 }]
  result conditions [expr {$voltages eq [lsort -real -unique $voltages]}] \
    "nominal supply [join $voltages { V, }] V from [join $order { to }]"

  set slow [dict get $delays slow]
  set outputs [lsort -dictionary [dict keys $slow]]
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
  foreach corner $order {
    if {[dict size [dict get $delays $corner]] != [llength $outputs]} {
      lappend misses "[dict size [dict get $delays $corner]] outputs at $corner, [llength $outputs] at slow"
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
    puts $channel [format "%-20s %-10s %s" $pin [lindex [dict get $slow $pin] 0] [join $columns " "]]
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
