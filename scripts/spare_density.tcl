# ============================================================================
# spare_density.tcl    Spare-cell area, density, clock and scan of rsm
# ============================================================================

set layout_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set spare_map  [expr {[info exists ::env(SPARE_MAP)]  ? $::env(SPARE_MAP)  : "build/checks/spare_map.csv"}]

set area_share_limit 2.0
set tile_um          25.0
set logic_um2        25.0
set flops_per_tile   1
set gates_per_tile   4

set failures 0

proc result {name passed figure} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-6s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

if {![file readable $layout_odb]} {
  puts "FAIL   input            $layout_odb is missing"
  exit 1
}
read_db $layout_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cells by square
# ----------------------------------------------------------------------------

set tile    [expr {round($tile_um * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set rows    [expr {int(ceil(double([$core dy]) / $tile))}]

set spares      [list]
set spare_area  0.0
set logic_area  0.0
set outside     [list]
set tile_logic  [dict create]
set tile_flops  [dict create]
set tile_gates  [dict create]
set kinds       [dict create flop 0 gate 0 tie 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set box    [$inst getBBox]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set x      [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {($x - [$core xMin]) / $tile}]
  set row    [expr {($y - [$core yMin]) / $tile}]
  set name   [$inst getName]
  if {$x < [$core xMin] || $y < [$core yMin] || $column >= $columns || $row >= $rows} {
    lappend outside $name
    continue
  }

  if {![string match spare_* $name]} {
    set logic_area [expr {$logic_area + $area}]
    dict set tile_logic $column,$row [expr {([dict exists $tile_logic $column,$row] ? [dict get $tile_logic $column,$row] : 0.0) + $area}]
    continue
  }

  if {[string match *flop* $name]} {
    set kind flop
    dict incr tile_flops $column,$row
  } elseif {[string match *tie* $name]} {
    set kind tie
  } else {
    set kind gate
    dict incr tile_gates $column,$row
  }
  dict incr kinds $kind
  set spare_area [expr {$spare_area + $area}]
  lappend spares [list $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $column $row $kind $inst]
}

# ----------------------------------------------------------------------------
# Spare-cell map
# ----------------------------------------------------------------------------

file mkdir [file dirname $spare_map]
set csv [open $spare_map w]
# A spare is in use once any input but its scan pins leaves its square's tie net
proc spare_use {inst} {
  if {[string match *tie* [$inst getName]]} {
    return tie
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {CLK SI SE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return used
    }
  }
  return free
}

puts $csv "instance,master,x_um,y_um,tile_column,tile_row,use"
foreach spare [lsort -index 0 -dictionary $spares] {
  lassign $spare name master x y column row kind inst
  puts $csv [format "%s,%s,%.3f,%.3f,%d,%d,%s" $name $master $x $y $column $row [spare_use $inst]]
}
close $csv

puts "Spare cells of $layout_odb"
puts "Spare cells:  [llength $spares] instances named spare_*, [dict get $kinds flop] flops, [dict get $kinds gate] gates, [dict get $kinds tie] ties"
puts "Area:         every spare_* instance, ties included, against the standard cells that are not spares, fill, tap or decap"
puts [format "Squares:      %.0f um from the core's lower-left corner (%.2f, %.2f um), %d x %d, each cell counted at its centre" \
        $tile_um [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] $columns $rows]
puts [format "Logic square: one holding at least %.0f um2 of non-spare standard cells, fill, tap and decap left out" $logic_um2]
puts "Map:          $spare_map, one row per spare at its cell centre, with its use (free, used or tie)"
puts ""

# ----------------------------------------------------------------------------
# Density by square
# ----------------------------------------------------------------------------

puts "Spare flops/gates in each square, north row first; \"!\" marks a logic square short of spares, parentheses a square without logic"
set header [format "%4s" ""]
for {set column 0} {$column < $columns} {incr column} {
  append header [format "%7d" $column]
}
puts $header

set logic_tiles 0
set short       [list]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%4d" $row]
  for {set column 0} {$column < $columns} {incr column} {
    set key    $column,$row
    set flops  [expr {[dict exists $tile_flops $key] ? [dict get $tile_flops $key] : 0}]
    set gates  [expr {[dict exists $tile_gates $key] ? [dict get $tile_gates $key] : 0}]
    set logic  [expr {[dict exists $tile_logic $key] ? [dict get $tile_logic $key] : 0.0}]
    if {$logic < $logic_um2} {
      append line [format "%7s" "($flops/$gates)"]
      continue
    }
    incr logic_tiles
    if {$flops < $flops_per_tile || $gates < $gates_per_tile} {
      lappend short "($column,$row) $flops/$gates"
      append line [format "%7s" "$flops/$gates!"]
    } else {
      append line [format "%7s" "$flops/$gates"]
    }
  }
  puts $line
}
puts ""

# ----------------------------------------------------------------------------
# Clock and scan of the spare flops
# ----------------------------------------------------------------------------

set passing {BUF* HB* INV* CKINV*}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port at the root of a clock net, through buffers, inverters and clock gates
set roots [dict create]
proc clock_root {net} {
  global roots passing
  set seen [list]
  set root ""
  while {$root eq ""} {
    if {$net eq "NULL"} {
      set root "unconnected"
      break
    }
    if {[dict exists $roots [$net getName]]} {
      set root [dict get $roots [$net getName]]
      break
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || [llength $seen] > 64} {
      set root "undriven"
      break
    }
    set inst [$driver getInst]
    if {[matches_any [master_of $inst] $passing]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root "[master_of $inst] [$inst getName]"
    }
  }
  foreach name $seen {
    dict set roots $name $root
  }
  return $root
}

proc is_gated {net} {
  global passing
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      return 1
    }
    if {![matches_any [master_of $inst] $passing]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# The scan source of an SI pin: a flop QN or a scan_in port, through buffers and inverters
proc scan_source {net} {
  global passing
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[string match scan_in* [$bterm getName]] ? "port" : ""}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN" && [string match SDF* [master_of $inst]]} {
      return "flop"
    }
    if {![matches_any [master_of $inst] $passing]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The scan load of a QN pin: the next flop's SI or a scan_out port, through buffers and inverters
proc scan_load {net} {
  global passing
  set front [list $net]
  for {set step 0} {$step < 64 && [llength $front]} {incr step} {
    set next [list]
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [master_of $inst]]} {
          return [list flop $inst]
        }
        if {[matches_any [master_of $inst] $passing]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

# The scan_out port that a flop's chain leads to
set chain_ends [dict create]
proc chain_end {inst} {
  global chain_ends
  set seen [list]
  set end  ""
  while {$end eq ""} {
    if {[dict exists $chain_ends [$inst getName]]} {
      set end [dict get $chain_ends [$inst getName]]
      break
    }
    if {[$inst getName] in $seen || [llength $seen] > 20000} {
      set end "loop"
      break
    }
    lappend seen [$inst getName]
    set load [scan_load [[$inst findITerm QN] getNet]]
    switch -- [lindex $load 0] {
      port    { set end [lindex $load 1] }
      flop    { set inst [lindex $load 1] }
      default { set end "open" }
    }
  }
  foreach name $seen {
    dict set chain_ends $name $end
  }
  return $end
}

set clocked    0
set gated      0
set unclocked  [list]
set chained    0
set unchained  [list]
set chains     [dict create]
foreach spare $spares {
  lassign $spare name master x y column row kind inst
  if {$kind ne "flop"} {
    continue
  }
  set clock [$inst findITerm CLK]
  set si    [$inst findITerm SI]
  set qn    [$inst findITerm QN]
  if {$clock eq "NULL" || $si eq "NULL" || $qn eq "NULL"} {
    lappend unclocked "$name ($master has no CLK, SI or QN)"
    lappend unchained "$name ($master has no CLK, SI or QN)"
    continue
  }

  set root [clock_root [$clock getNet]]
  if {$root eq "clk_core"} {
    incr clocked
    incr gated [is_gated [$clock getNet]]
  } else {
    lappend unclocked "$name ($root)"
  }

  set source [scan_source [$si getNet]]
  set load   [scan_load [$qn getNet]]
  set end    [chain_end $inst]
  if {$source eq ""} {
    lappend unchained "$name (SI not from a flop or scan_in)"
  } elseif {$load eq ""} {
    lappend unchained "$name (QN reaches no SI or scan_out)"
  } elseif {![regexp {^scan_out\[(\d+)\]$} $end -> chain]} {
    lappend unchained "$name (chain is $end)"
  } elseif {$chain == 15} {
    lappend unchained "$name (on chain 15 of the clk_ring flops)"
  } else {
    incr chained
    dict incr chains $chain
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set flops [dict get $kinds flop]
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
result "area" [expr {$share >= $area_share_limit}] \
  [format "%.2f%% (%.1f of %.1f um2), at least %.0f%%" $share $spare_area $logic_area $area_share_limit]
result "density" [expr {$logic_tiles > 0 && [llength $short] == 0}] \
  [expr {[llength $short] ? "[llength $short] of $logic_tiles logic squares short of $flops_per_tile flop and $gates_per_tile gates: [join [lrange $short 0 7] {, }]" \
                          : "$logic_tiles logic squares, each with at least $flops_per_tile flop and $gates_per_tile gates"}]
result "inside core" [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "[llength $outside] cells centred outside the core (e.g. [lindex $outside 0])" : "every cell centred inside the core"}]
result "flops clocked" [expr {$flops > 0 && [llength $unclocked] == 0}] \
  [expr {[llength $unclocked] ? "[llength $unclocked] of $flops not on the clk_core tree: [join [lrange $unclocked 0 3] {, }]" \
                              : "$clocked of $flops on the clk_core tree, $gated of them behind a clock gate"}]
result "flops on chains" [expr {$flops > 0 && [llength $unchained] == 0}] \
  [expr {[llength $unchained] ? "[llength $unchained] of $flops off the chains: [join [lrange $unchained 0 3] {, }]" \
                              : "$chained of $flops with SI from a flop or scan_in and QN to an SI or scan_out, on chains [join [lsort -integer [dict keys $chains]] { }]"}]

if {$failures} {
  puts "SPARE CELL CHECK FAILED: $failures of the targets above"
  exit 1
}
puts "SPARE CELL CHECK PASSED"
