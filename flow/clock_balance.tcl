# ============================================================================
# clock_balance.tcl    Gate-level balancing of the clk_core tree
# ============================================================================

# Every clk_core register sits below exactly one gate (a clock gate, a clone or a gate-level buffer), and
# the subtrees below the gates differ by a level at most. What is left is the trunk and those levels: gates
# on late taps arrive up to 80 ps after gates on early ones (CTS study on the frozen RTL). A gate whose
# registers are early gets a BUFx2, up to one a round, until their mean lies within the tolerance of the
# ninetieth percentile of all register arrivals. Moving late gates up the trunk instead loaded the trunk's
# long nets and made every other gate later. Clocks must be propagated and parasitics estimated before
# this file is sourced.
#
# The delay goes after the gate, so that it stops with the gate's registers. In front of the gates, run 05's
# 862 delays drew 1.56 mW of the 6.65 mW idle power. The gate's latch is then clocked that much earlier than
# its registers, which cost the enables 10 ps of setup after repair in the CTS study of pass 3.

set balance_tolerance_ps 20.0
set balance_percentile   90
set balance_rounds       3
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set block [ord::get_db_block]

proc gate_registers {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set pending [list [[$inst findITerm $output] getNet]]
  set registers {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers [$load getName]/CLK
      } elseif {[string match BUF* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return $registers
}

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Gates of clk_core, each with its input pin and registers
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[string match clk_level_clk_core_* [$inst getName]]} {
    set input [$inst findITerm A]
  } else {
    continue
  }
  if {[clock_port $input 0] ne "clk_core"} {
    continue
  }
  set registers [gate_registers $inst]
  if {[llength $registers] > 0} {
    lappend gates [list $inst $registers]
  }
}

for {set round 0} {$round < $balance_rounds} {incr round} {
  set means {}
  set all {}
  foreach gate $gates {
    lassign $gate inst registers
    set sum 0.0
    set count 0
    foreach pin $registers {
      set arrival [pin_arrival $pin]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
        lappend all $arrival
      }
    }
    lappend means [expr {$count ? $sum / $count : ""}]
  }
  set all [lsort -real $all]
  set target [lindex $all [expr {[llength $all] * $balance_percentile / 100}]]

  set delayed 0
  foreach gate $gates mean $means {
    if {$mean eq ""} {
      continue
    }
    lassign $gate inst registers
    set error [expr {$mean - $target}]

    # Early: a delay buffer between the gate and its subtree
    if {$error < -$balance_tolerance_ps} {
      set name    [$inst getName]_delay_$round
      set name    [string map {[ _ ] _ \\ {}} $name]
      set delay   [odb::dbInst_create $block $delay_master $name]
      set net     [odb::dbNet_create $block ${name}_clk]
      set output  [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      set subtree [$output getNet]
      $net setSigType CLOCK
      $output disconnect
      $output connect $net
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $subtree
      lassign [$output getAvgXY] found x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr delayed
    }
  }
  utl::info FLW 963 [format "balance round %d: target %.1f ps, %d gates delayed" $round $target $delayed]
  if {$delayed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
