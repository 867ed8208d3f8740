# ============================================================================
# route_eco.tcl    Last timing repair on the routed database
# ============================================================================

# This runs before the fill cells, on the routed database that the fill step has loaded. It repairs the
# paths that the repair at global route met by its estimate but not on extracted parasitics, routes the
# block again, and writes the result as 5_2_route_eco.odb, the base of the respin.

source flow/repair_procs.tcl

set block           [ord::get_db_block]
set ::eco_spef      $::env(RESULTS_DIR)/5_2_route_eco.spef
set eco_odb         $::env(RESULTS_DIR)/5_2_route_eco.odb
set setup_margin_ps $::env(RSM_ECO_SETUP_MARGIN)
set hold_margin_ps  $::env(RSM_ECO_HOLD_MARGIN)
set slew_margin_pct $::env(RSM_ECO_SLEW_MARGIN)

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  read_spef $::eco_spef
}

proc report_modes {step} {
  report_step $step func
  foreach sdc $::env(RSM_TEST_SDC_FILES) {
    read_test_mode $sdc
    report_step $step [file rootname [file tail $sdc]] min
  }
  read_function_mode
}

proc read_test_mode {sdc} {
  source $sdc
  remove_exceptions_from [get_ports {rst_core_n rst_ring_n}]
  set_propagated_clock [all_clocks]
}

proc read_function_mode {} {
  source $::env(RSM_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Load pins over the slew limit on extracted parasitics, from the checker's own report
proc slow_pins {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -digits 3
  }
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      utl::error FLW 1203 "unparsed line in the slew report: $line"
    }
  }
  return $pins
}

# The loads of a net are split in halves across their wider spread until each group is small, and each
# group gets a buffer at its centre
proc load_groups {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}

proc split_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [load_groups $loads]
  set units  [[ord::get_db_block] getDbUnitsPerMicron]
  foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / double([llength $group]) / $units}]
    set y [expr {$sum_y / double([llength $group]) / $units}]
    set index [incr ::split_buffers]
    insert_buffer -buffer_cell $::env(RSM_ECO_SPLIT_BUFFER) -net [sta::find_net [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_split_$index -net_name eco_split_net_$index
  }
  utl::info FLW 1204 "[$net getName]: [llength $loads] loads split into [llength $groups] groups"
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
# The fill step loads the design without the flow's dont-use list, which the global route step sets itself
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set tree    [hold_tree]
set masters [masters_now]

# The resizer estimates the nets that it changes from placement. Every other net keeps its extracted
# parasitics, which are read after the estimate.
estimate_parasitics -placement
extract_routed
report_modes "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The resizer judges a net's slew on its own estimate, which read 0.24 ns on scan enable nets of 32 gates
# that extract at up to 0.33 ns, so a net whose extracted slew comes within the margin of the kit's
# 320 ps limit is split by hand. The design limit is lifted again afterwards, which leaves the kit's.
report_check_types -max_slew -max_capacitance -violators -digits 3
set_max_transition [expr {320.0 * (100 - $slew_margin_pct) / 100}] [current_design]
set slow_nets [dict create]
set ::split_buffers 0
foreach pin [slow_pins] {
  set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
  if {[$net isDoNotTouch]} {
    utl::warn FLW 1205 "[$net getName] is held and is not split"
    continue
  }
  dict set slow_nets [$net getName] $net
}
set_max_transition 10000.0 [current_design]
dict for {name net} $slow_nets {
  split_net $net
}
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct -verbose
report_step "design" func

repair_timing -setup -setup_margin $setup_margin_ps -verbose
report_step "setup" func

repair_timing -hold -hold_margin $hold_margin_ps -verbose
report_step "hold" func
foreach sdc $::env(RSM_TEST_SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  read_test_mode $sdc
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  report_step "hold" $mode min
}
read_function_mode

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------

lassign $tree tree_nets tree_cells anchored
set locked {}
dict for {name entry} $anchored {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
count_changes $masters
release_tree $tree 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The block is routed again from global routing, with the route step's layers and reserve, and every net
# loses its wire. With the wires in place, the router read 1.47 million violations on run 20's database in
# its first round, even when it was given the changed nets alone, so the changed nets cannot be routed by
# themselves. Global routing runs whole after the repair, because the resizer stopped on an incremental
# route that it could not join to a pin (GRT-0703, run 22).
set_routing_layers -signal M2-M7 -clock M2-M7
source flow/global_route_pre.tcl
global_route -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 1202 "$rerouted nets lose their wires"
detailed_route -verbose 1 -droute_end_iter 64 -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# No extraction follows the routing here. The extractor rewrites the wires that it reads, and run 22's
# database, written after an extraction of its second routing, lost wire ends in the GDS and broke the
# kit's via enclosure and corner spacing rules where the router had met them.
write_db $eco_odb
