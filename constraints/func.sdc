# ============================================================================
# func.sdc    Function mode constraints of rsm
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1111.0  [get_ports clk_core]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]

set_clock_uncertainty -setup 33.3  [get_clocks clk_core]
set_clock_uncertainty -hold  8.0   [get_clocks clk_core]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold  8.0   [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Function mode holds test_mode low
set_case_analysis 0 [get_ports test_mode]

# Function mode holds scan_en low too. The layout flow leaves it free, because the resizer neither buffers
# a net under case analysis nor repairs hold on the shift paths behind it.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Ingress lines A and B (clk_core)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 440.0 $ingress_inputs
set_input_delay  {*}$core_clock -min 0.0   $ingress_inputs
set_output_delay {*}$core_clock -max 440.0 $ingress_outputs
set_output_delay {*}$core_clock -min 0.0   $ingress_outputs

# ----------------------------------------------------------------------------
# Egress (clk_core)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 550.0 $egress_inputs
set_input_delay  {*}$core_clock -min 0.0   $egress_inputs
set_output_delay {*}$core_clock -max 550.0 $egress_outputs
set_output_delay {*}$core_clock -min 0.0   $egress_outputs

# ----------------------------------------------------------------------------
# Register ring (clk_ring)
# ----------------------------------------------------------------------------

set_input_delay  {*}$ring_clock -max 4500.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0    $ring_inputs
set_output_delay {*}$ring_clock -max 4500.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0    $ring_outputs

# ----------------------------------------------------------------------------
# Test and scan pins
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 500.0  $test_inputs
set_input_delay  {*}$core_clock -min 0.0    $test_inputs

# With scan_en left free for the layout flow, its paths to the scan flops and clock gates would be timed
# for setup against the function clock. scan_en changes only in the test modes, and the capture mode times
# it against the 10 ns test clocks, so the flow keeps only its hold check, which matches capture's.
if {[info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
}
set_input_delay  {*}$core_clock -max 500.0  $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0    $core_scan_inputs
set_output_delay {*}$core_clock -max 500.0  $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0    $core_scan_outputs
set_input_delay  {*}$ring_clock -max 4500.0 $ring_scan_inputs
set_input_delay  {*}$ring_clock -min 0.0    $ring_scan_inputs
set_output_delay {*}$ring_clock -max 4500.0 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0.0    $ring_scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock -max 500.0  [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0    [get_ports rst_core_n]
set_input_delay {*}$ring_clock -max 4500.0 [get_ports rst_ring_n]
set_input_delay {*}$ring_clock -min 0.0    [get_ports rst_ring_n]

# rst_core_n is asynchronous to clk_core and enters a two-flop synchronizer, so its path is bounded to one core
# period instead of timed against the clock.
set_max_delay 1111.0 -ignore_clock_latency -from [get_ports rst_core_n]

# The raw core reset has no hold relation to clk_core ahead of its synchronizer.
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n is asynchronous to clk_ring and enters a two-flop synchronizer, so its path is bounded to one ring
# period instead of timed against the clock.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_ring_n]

# The raw ring reset has no hold relation to clk_ring ahead of its synchronizer.
set_false_path -hold -from [get_ports rst_ring_n]
