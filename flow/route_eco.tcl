# ============================================================================
# route_eco.tcl    Timing repair on the routed database
# ============================================================================

# The flow sources this before the filler cells go in. The repair resizes and buffers what still misses,
# and the router then redoes only the nets that changed.
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The repair works from placement estimates, with clock wires on M5 as the tree was built. From the global
# routes, which a routed database holds only for part of each net, it stopped with RSZ-0074 on pass 2, and
# with extracted parasitics read before the estimates with EST-0104.
set ::clock_tree_built 1
source $::env(RSM_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
global_route -start_incremental
estimate_parasitics -placement
utl::info FLW 970 "Before the repair: setup [format %.1f [sta::worst_slack -max]] ps,\
 hold [format %.1f [sta::worst_slack -min]] ps"

# ----------------------------------------------------------------------------
# Nets as they are
# ----------------------------------------------------------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}


# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------

# The write data of a bank leaves the line buffer in the west band, and those paths to the banks missed
# setup by up to 200 ps at global route with the banks 50 ps early, worst for the east group. Each bank
# pair's buffer moves to the tap that puts its banks 50 ps ahead of the register mean in the west group, as
# the clock plan has it, and 40 ps after it in the east group. The east banks' write data comes from the
# far line buffers, which keeps their 50 ps input hold, and hold repair below covers the short paths from
# the read registers beside them.
source flow/clock_trace.tcl

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc mean_of {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set registers {}
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[string match SDFH* $master]} {
    lappend registers $name/CLK
  } elseif {[string match ICG* $master]} {
    set tap [$inst findITerm CLK]
  } elseif {[string match clkbuf_* $name] || [string match clk_level_clk_core_* $name]} {
    set tap [$inst findITerm A]
  } else {
    continue
  }
  if {![string match SDFH* $master] && [clock_port $tap 0] eq "clk_core"} {
    lassign [$tap getAvgXY] found x y
    lappend taps [list $tap $x $y]
  }
}
set register_mean [mean_of $registers]
set dbu [$block getDbUnitsPerMicron]

set retapped 0
foreach buffer [$block getInsts] {
  if {![regexp {^clk_bank_pair_(\d+)$} [$buffer getName] -> pair]} {
    continue
  }
  set input  [$buffer findITerm A]
  set banks  {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} {
      lappend banks [[$iterm getInst] getName]/clk
    }
  }
  set offset [expr {$pair >= 4 ? 40.0 : -50.0}]
  set target [expr {$register_mean + $offset}]

  # Measured delay from the tap to the banks, taken as the same from any tap in reach
  set current [pin_arrival [[$input getInst] getName]/A]
  set delay   [expr {[mean_of $banks] - $current}]
  lassign [$input getAvgXY] found here_x here_y

  set best ""
  set best_cost inf
  foreach entry $taps {
    lassign $entry tap x y
    if {abs($x - $here_x) + abs($y - $here_y) > 60.0 * $dbu} {
      continue
    }
    set arrival [pin_arrival [[$tap getInst] getName]/[[$tap getMTerm] getName]]
    if {$arrival eq ""} {
      continue
    }
    set cost [expr {abs($arrival + $delay - $target)}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best ne "" && [$best getNet] ne [$input getNet]} {
    $input disconnect
    $input connect [$best getNet]
    incr retapped
  }
  utl::info FLW 972 [format "%s: banks %.1f ps from the register mean, aiming at %+.1f ps" \
    [$buffer getName] [expr {[mean_of $banks] - $register_mean}] $offset]
}
utl::info FLW 973 "$retapped bank pairs moved to another tap"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -max_iterations 400
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------

# A net whose pins changed or moved loses its wires, so that the router routes it again whole
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 971 "$changed nets changed by the repair"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 12 -verbose 1
