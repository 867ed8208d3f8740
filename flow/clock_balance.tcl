# ============================================================================
# clock_balance.tcl    Delays for early leaves of the clk_core tree
# ============================================================================

# The tree is balanced by its structure and its sizes (flow/cts_pre.tcl), so this step only catches a leaf
# whose registers arrive so early that the skew would pass its limit. Such a leaf gets a BUFx2 after its
# driver, one a round, until its mean lies within the window below the latest register. The delay goes after
# the driver, so that it stops with the gate above it. Clocks must be propagated and parasitics estimated
# before this file is sourced. The window of 70 ps leaves 10 ps of the 80 ps limit to routing.
set skew_window_ps 70.0
set balance_rounds 3
set delay_master   [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set block          [ord::get_db_block]

# Leaves of clk_core: the cells that drive register clock pins
proc clock_leaves {block} {
  set leaves [dict create]
  foreach unit [unit_gates $block] {
    foreach entry [entry_gates $unit] {
      foreach iterm [gate_sinks $entry] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        set driver [net_driver [$iterm getNet]]
        dict lappend leaves [$driver getInst] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $leaves
}

set ::balance_delays 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set leaves [clock_leaves $block]
  set means  [dict create]
  set latest 0.0
  dict for {driver pins} $leaves {
    set arrivals {}
    foreach pin $pins {
      set arrival [pin_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
        set latest [expr {max($latest, $arrival)}]
      }
    }
    if {[llength $arrivals] > 0} {
      dict set means $driver [mean_of $arrivals]
    }
  }

  set delayed 0
  dict for {driver mean} $means {
    if {$mean > $latest - $skew_window_ps} {
      continue
    }
    set output  [expr {[is_gate $driver] ? [$driver findITerm GCLK] : [$driver findITerm Y]}]
    set subtree [$output getNet]
    set name    [string map {[ _ ] _ \\ {} . _} [$driver getName]]_delay_$round
    set delay   [odb::dbInst_create $block $delay_master $name]
    set net     [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $subtree
    place_at $delay [lrange [$output getAvgXY] 1 2]
    incr delayed
  }
  incr ::balance_delays $delayed
  utl::info FLW 963 [format "balance round %d: latest register %.1f ps, %d leaves delayed" $round $latest $delayed]
  if {$delayed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
