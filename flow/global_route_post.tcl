# ============================================================================
# global_route_post.tcl    Timing repair on global-route parasitics
# ============================================================================

set block [ord::get_db_block]

set slew_margin_pct 25
set cap_margin_pct  10
set setup_margin_ps $::env(RSM_GRT_SETUP_MARGIN)
set hold_margin_ps  $::env(RSM_GRT_HOLD_MARGIN)

source flow/repair_procs.tcl

# The tree's cells and every cell that it clocks stay where they are, so that no clock wire changes
proc legalize {anchored} {
  set block  [ord::get_db_block]
  set locked {}
  dict for {name entry} $anchored {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 1104 "Placement violations after the repair [check_placement -verbose]."
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set tree     [hold_tree]
set anchored [lindex $tree 2]
set masters  [masters_now]

report_step "routed" func

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# Global-route estimates read slew 17% under extraction on long nets (a BUFx5 net to 106 inputs: 0.437
# against 0.529 ns in run 07), so slew is repaired to three quarters of the limit
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct -verbose
report_step "design" func

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Most endpoints that stay short are clock gate enables, whose gate takes the clock about 120 ps before
# the registers do. The repair stalls on those in its last few hundred moves, and only the tree can move
# them.
repair_timing -setup -setup_margin $setup_margin_ps -verbose
report_step "setup" func

# Legalizing 1,400 new and resized cells together cost 8 ps of hold margin in a trial on run 07, so the
# setup repair is legalized before hold is repaired. Legalization and the routes of the moved cells then
# cost 15 ps of setup on run 07 (-16.2 to -31.1 ps), which a second pass takes back.
legalize $anchored
report_step "legal" func
repair_timing -setup -setup_margin $setup_margin_ps -verbose
report_step "setup" func

# ----------------------------------------------------------------------------
# Hold in every mode
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $hold_margin_ps -verbose
report_step "hold" func

# The function mode's constraints hide the test modes' hold paths, above all the reset pin's path through
# the test-mode reset bypass, which they make a hold false path. Each test mode's file is read over the
# function mode's, which keeps clocks and port delays by name, and the reset pins lose the function mode's
# exceptions. The function mode is read again afterwards.
#
# With SE or ENA held at 1 the kit's ICG passes no rising edge in OpenSTA, so shift's scan_en at 1 would
# leave every clk_core register unclocked and the port delays counted from the ideal clock. Under
# FLOW_SCAN_ENABLE_FREE both test files leave scan_en free, so each pass repairs the shift and capture
# paths together.
set ::clock_tree_built 1
foreach sdc $::env(RSM_TEST_SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  source $sdc
  remove_exceptions_from [get_ports {rst_core_n rst_ring_n}]
  set_propagated_clock [all_clocks]
  report_step "test" $mode min
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  report_step "hold" $mode min
}
source $::env(RSM_SDC_FILE)
set_propagated_clock [all_clocks]

legalize $anchored
report_step "legal" func

count_changes $masters

# ----------------------------------------------------------------------------
# Clock tree as built
# ----------------------------------------------------------------------------

release_tree $tree

# ----------------------------------------------------------------------------
# Guides and report
# ----------------------------------------------------------------------------

# The flow wrote its guides before this script, so they are written again for the repaired netlist
write_guides $::env(RESULTS_DIR)/route.guide
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {capacitance slew fanout} -digits 1
report_metrics 5 "global route repair" true false
