# ============================================================================
# scan_stitch.tcl    Sixteen scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 15
set ring_chain  15

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

source flow/clock_trace.tcl

# A flop whose data comes from a flop output, directly or through one inverter or buffer
proc data_loads {flop} {
  set loads {}
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    } elseif {[regexp {^(INV|BUF)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach next [[$output getNet] getITerms] {
            set next_inst [$next getInst]
            if {[string match SDFH* [[$next_inst getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
              lappend loads $next_inst
            }
          }
        }
      }
    }
  }
  return $loads
}

set flops [dict create clk_core {} clk_ring {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    utl::error FLW 940 "scan flop [$inst getName] is clocked from '$port', not from a clock port"
  }
  dict lappend flops $port $inst
}

# ----------------------------------------------------------------------------
# Synchronizer stages kept together
# ----------------------------------------------------------------------------

# A chain must never end on a synchronizer's first stage, and that stage should drive nothing but its
# second stage. Each first stage is therefore stitched straight into its own second stage.
set second_of [dict create]
foreach domain {clk_core clk_ring} {
  foreach flop [dict get $flops $domain] {
    if {![regexp {(^|\.)u_\w*(sync|reset)\.stage1} [$flop getName]]} {
      continue
    }
    set loads [data_loads $flop]
    if {[llength $loads] != 1} {
      utl::error FLW 941 "synchronizer stage [$flop getName] drives [llength $loads] flops"
    }
    dict set second_of [$flop getName] [lindex $loads 0]
  }
}
set paired [dict values $second_of]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units of one flop, or of a first stage followed by its second stage
proc units_of {flops second_of paired} {
  set units {}
  foreach flop $flops {
    if {$flop in $paired} {
      continue
    }
    set unit [list $flop]
    if {[dict exists $second_of [$flop getName]]} {
      lappend unit [dict get $second_of [$flop getName]]
    }
    lassign [location $flop] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Core flops fall into vertical strips of equal length, one a chain. Each chain climbs the west half of its
# strip and comes back down the east half, so that both of its ends lie near the scan pins on the south edge.
set core_units [lsort -real -index 0 [units_of [dict get $flops clk_core] $second_of $paired]]
set core_total 0
foreach unit $core_units {
  incr core_total [llength [lindex $unit 2]]
}

set strips {}
set strip  {}
set filled 0
foreach unit $core_units {
  lappend strip $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled >= ([llength $strips] + 1) * $core_total / double($core_chains) && [llength $strips] < $core_chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

proc strip_order {strip} {
  set half [expr {[llength $strip] / 2}]
  set west [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach unit [concat $west $east] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# Strips from west to east take the scan pins in the same order
set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend pins [list $chain [$box xMin]]
}
set chains [dict create]
foreach pin [lsort -integer -index 1 $pins] strip $strips {
  dict set chains [lindex $pin 0] [strip_order $strip]
}

# Ring flops, nearest neighbour from the scan input pin
set box  [[lindex [[$block findBTerm "scan_in\[$ring_chain\]"] getBPins] 0] getBBox]
set here [list [$box xMin] [$box yMin]]
set left [units_of [dict get $flops clk_ring] $second_of $paired]
set ring_order {}
while {[llength $left] > 0} {
  set best 0
  set best_distance inf
  set index 0
  foreach unit $left {
    set distance [expr {abs([lindex $unit 0] - [lindex $here 0]) + abs([lindex $unit 1] - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set unit [lindex $left $best]
  set left [lreplace $left $best $best]
  lappend ring_order {*}[lindex $unit 2]
  set here [lrange $unit 0 1]
}
dict set chains $ring_chain $ring_order

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The net that a port reaches past its port buffer, if it has one
proc port_side_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_of {flop} {
  set iterm [$flop findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

dict for {chain order} $chains {
  if {[llength $order] == 0} {
    utl::error FLW 942 "scan chain $chain is empty"
  }

  # Scan input, past the input buffer if the port has one
  set net [port_side_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
            $output connect $net
          }
        }
      }
    }
  }

  foreach flop $order {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [output_of $flop]
  }

  # Scan output: the tie that held the port low gives way to the chain's last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set target ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set target $input
          }
        }
      }
    }
  }
  if {$target ne ""} {
    set old_net [$target getNet]
    $target disconnect
    $target connect $net
  } else {
    set old_net $port_net
    if {$old_net ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $net
  }
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  utl::info FLW 943 [format "scan chain %2d: %5d flops" $chain [llength $order]]
}
