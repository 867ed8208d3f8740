# ============================================================================
# route_eco.tcl    Timing and slew repair on the routed database
# ============================================================================

# ORFS 'make run' provides the corners, Liberty lists, extraction rules and filler cells
set setup_margin_ps 10.0
set hold_margin_ps  10.0
set reports         $::env(ROUTE_ECO_REPORTS)
file mkdir $reports

suppress_message STA 1212

# ----------------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ROUTE_ECO_INPUT_ODB)

# The flow's SDC leaves scan_en free, so that its tree to the clock gates is buffered like any other net
read_sdc $::env(ROUTE_ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc violating_endpoints {corner side} {
  return [llength [find_timing_paths -corner $corner -path_delay $side -slack_max 0.0 \
                     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
}

# Worst slack, TNS and failing endpoints at each corner, then the electrical misses
proc report_step {step} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set worst [sta::worst_slack -corner $corner -$side]
      set total [sta::total_negative_slack -corner $corner -$side]
      set count [violating_endpoints $corner $side]
      dict set figures $corner $side $worst
      utl::info FLW 974 [format "%-12s %-4s %-5s worst %8.1f ps  TNS %10.1f ps  %5d endpoints" \
        $step $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
  utl::info FLW 975 [format "%-12s slew %d pins, capacitance %d pins over" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $figures
}

# A repair step may not leave the worst slack of its own kind worse than it found it
proc check_progress {step side before after} {
  foreach corner $::env(CORNERS) {
    set was [dict get $before $corner $side]
    set now [dict get $after $corner $side]
    if {$now < min($was, 0.0) - 1.0} {
      utl::error FLW 976 [format "%s made %s %s worse (%.1f to %.1f ps), the repair does not converge" \
        $step $corner $side $was $now]
    }
  }
}

# Pin shapes of a net, so that a moved, resized or reconnected pin shows
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction as in the final report, with the platform's via resistances from setRC.tcl
define_process_corner -ext_model_index 0 X
extract $reports/route_eco_before.spef
set start [report_step "routed"]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Every buffer and inverter from the clock ports down through the gates keeps its master. The clock gates
# themselves are dont-use, and their enable and test enable nets stay open to repair.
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
set tree_before [dict create]
foreach inst $tree_cells {
  dict set tree_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
utl::info FLW 977 "[llength $tree_cells] clock tree cells and [llength $tree_nets] clock nets held"

# ----------------------------------------------------------------------------
# Netlist as routed
# ----------------------------------------------------------------------------

remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# ----------------------------------------------------------------------------
# Router set-up
# ----------------------------------------------------------------------------

# Same layers and margins as the base's global route
source $::env(FASTROUTE_TCL)
source flow/global_route_pre.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Setup is repaired by sizing alone and before any estimate is made, so that every net keeps its
# extracted wires. Once placement estimates are in force, a resized cell's nets are estimated again, and
# one such move took the worst slack from -82 to -126 ps, where the repair stalled. Each move is logged,
# so that the log shows whether the repair converges.
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffering -skip_buffer_removal -skip_gate_cloning \
              -verbose
set setup [report_step "setup"]
check_progress "setup repair" max $start $setup

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# New nets are estimated from placement. Estimates from the global routes stop the resizer with RSZ-0074
# wherever a driver and a load share a routing cell, because a routed database keeps no route inside the
# cell (run 05), and without an estimate a new net has no wire at all.
est::set_parasitics_src placement
repair_design
set electrical [report_step "design"]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $hold_margin_ps
set hold [report_step "hold"]
check_progress "hold repair" min $electrical $hold

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Only new and resized cells may move, so every other cell is locked while the placer runs
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 978 "Placement violations after the repair [check_placement -verbose]."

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
utl::info FLW 979 "$added cells added, $resized cells resized"

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------

# A net whose pins changed, moved or were resized loses its wires, so that the router takes it whole
set changed 0
set created 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name]} {
    incr created
    continue
  }
  if {[dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 980 "$changed nets changed and $created nets created by the repair"

global_route -end_incremental -congestion_report_file $reports/route_eco_congestion.rpt

# The router runs to completion
detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Filler cells and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Clock tree as built
# ----------------------------------------------------------------------------

set moved 0
foreach inst $tree_cells {
  if {[dict get $tree_before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
  $inst setDoNotTouch 0
}
foreach net $tree_nets {
  $net setDoNotTouch 0
}
if {$moved > 0} {
  utl::error FLW 981 "$moved clock tree cells were moved or resized"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract $reports/route_eco_after.spef
report_step "rerouted"
write_db $::env(ROUTE_ECO_OUTPUT_ODB)
