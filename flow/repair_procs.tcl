# ============================================================================
# repair_procs.tcl    Reports and clock tree hold of the repair steps
# ============================================================================

set ::repair_start [clock seconds]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc violating_endpoints {corner side} {
  return [llength [find_timing_paths -scenes $corner -path_delay $side -slack_max 0.0 \
                     -group_path_count 1000000 -endpoint_path_count 1]]
}

proc report_step {step mode {sides {max min}}} {
  set minutes [expr {([clock seconds] - $::repair_start) / 60.0}]
  foreach corner $::env(CORNERS) {
    foreach side $sides {
      utl::info FLW 1101 [format "%5.1f min  %-7s %-7s %-4s %-5s worst %8.1f ps  TNS %10.1f ps  %5d endpoints" \
        $minutes $step $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::worst_slack -scene $corner -$side] [sta::total_negative_slack -scene $corner -$side] \
        [violating_endpoints $corner $side]]
    }
  }
  utl::info FLW 1102 [format "%5.1f min  %-7s %-7s slew %d pins, capacitance %d pins over" $minutes $step $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Test modes
# ----------------------------------------------------------------------------

proc remove_exceptions_from {ports} {
  array set keys [list -from $ports]
  set failed 0
  set from [sta::parse_from_arg keys failed]
  sta::reset_path_cmd $from {} NULL min_max
}

# ----------------------------------------------------------------------------
# Clock tree held
# ----------------------------------------------------------------------------

# Every buffer and inverter from the clock ports down through the gates keeps its master and place, and
# no clock net is buffered. The gates are dont-use already, and their enable nets stay open to repair.
# Returns the tree's nets, its buffers and gates, and every cell on a tree net with its master and place.
proc hold_tree {} {
  set block     [ord::get_db_block]
  set tree_nets {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend tree_nets [[$block findBTerm [get_full_name $port]] getNet]
    }
  }
  set tree_cells {}
  for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        $inst setDoNotTouch 1
        lappend tree_cells $inst
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend tree_cells $inst
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend tree_nets [$output getNet]
      }
    }
  }

  set anchored [dict create]
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set anchored [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  utl::info FLW 1103 "[llength $tree_cells] clock tree cells, [llength $tree_nets] clock nets and\
    [dict size $anchored] clocked or clocking cells held"
  return [list $tree_nets $tree_cells $anchored]
}

# Releases the tree and stops the step if a tree cell or a clocked cell has moved or changed. With
# vt_swap set, a clocked cell may take the same cell in another threshold voltage, which keeps its pins.
proc release_tree {tree {vt_swap 0}} {
  lassign $tree tree_nets tree_cells anchored
  set block [ord::get_db_block]
  set moved 0
  dict for {name entry} $anchored {
    set inst [$block findInst $name]
    set now  [expr {$inst eq "NULL" ? "" : [list [[$inst getMaster] getName] [$inst getLocation]]}]
    if {$vt_swap} {
      regsub {_ASAP7_75t_(L|SL|R) } $entry {_ASAP7_75t } entry
      regsub {_ASAP7_75t_(L|SL|R) } $now {_ASAP7_75t } now
    }
    if {$entry ne $now} {
      incr moved
      utl::warn FLW 1107 "$name was [join $entry], is [expr {$inst eq "NULL" ? "removed" :
        "[[$inst getMaster] getName] [$inst getLocation]"}]"
    }
  }
  foreach inst $tree_cells {
    $inst setDoNotTouch 0
  }
  foreach net $tree_nets {
    $net setDoNotTouch 0
  }
  if {$moved > 0} {
    utl::error FLW 1106 "$moved clock tree or clocked cells were moved, resized or removed"
  }
}

# Cells added and resized since the masters were taken
proc count_changes {masters} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      incr added
    }
  }
  set resized 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  utl::info FLW 1105 "$added cells added, $resized cells resized"
}

proc masters_now {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
