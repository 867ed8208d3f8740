# ============================================================================
# cts_post.tcl    Bank clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Banks on the register tree
# ----------------------------------------------------------------------------

# Each bank's clock pin joins the input net of the leaf buffer that clocks the registers nearest to it.
# It then sees the edge one buffer delay before those registers, which is the early offset that meets the
# bank's 50 ps input hold without delay cells, at the cost of the same amount of setup into the bank.
# Only leaves reached from the bank's own clock port through buffers alone qualify, because a gated or
# inverted branch would change what the bank sees.
source flow/clock_trace.tcl

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set clocks_flops 0
  foreach load [[$output getNet] getITerms] {
    set mterm [$load getMTerm]
    if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [$mterm getName] eq "CLK"} {
      set clocks_flops 1
      break
    }
  }
  if {!$clocks_flops} {
    continue
  }
  set port [clock_port [$inst findITerm A] 0]
  if {$port ne ""} {
    dict lappend leaves $port $inst
  }
}

foreach entry $::bank_clock_pins {
  lassign $entry name port
  if {![dict exists $leaves $port]} {
    utl::error FLW 952 "no ungated leaf buffer of $port to hang $name on"
  }
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best ""
  set best_distance inf
  foreach leaf [dict get $leaves $port] {
    lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm A] getNet]
  $iterm connect $net
  utl::info FLW 953 [format "%s clock on %s, %.1f um from the leaf buffer %s" \
    $name [$net getName] [expr {$best_distance / double($dbu)}] [$best getName]]
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which exists only now. The flow has
# unset SDC_FILE by this stage, so the mode's constraints come under a name of the project's own.
set ::clock_tree_built 1
source $::env(RSM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair is bounded to the worst tenth of the endpoints and 300 iterations, because the tree's
# latency leaves thousands of endpoints short and an unbounded repair does not converge (run 04).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 10 -max_iterations 300
# No hold repair yet. Chains stitched by location join registers whose clocks differ by up to 500 ps,
# which left 12,912 endpoints short of hold, and the repair made no step in 15 minutes (run 04). It returns
# once the tree's skew is down.
detailed_placement
global_connect
utl::info FLW 954 "Placement violations after the tree's repair [check_placement -verbose]."
estimate_parasitics -placement
report_metrics 4 "cts repair" true false
