# ============================================================================
# shift.sdc    Scan shift mode constraints of rsm
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]

set_clock_uncertainty -setup 300.0 [get_clocks clk_core]
set_clock_uncertainty -hold  8.0   [get_clocks clk_core]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold  8.0   [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]

# The layout flow leaves scan_en free. With SE held at 1 the kit's ICG passes no rising edge in
# OpenSTA, so no clk_core register would have an arrival, the port delays below would count from the
# ideal clock, 300 ps early, and the hold repair would see no clk_core register.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Ports on clk_core
# ----------------------------------------------------------------------------

# test_mode bypasses the reset synchronizers, so both resets are timed here as ordinary inputs
set core_ports_in  [concat $ingress_inputs $egress_inputs $test_inputs $core_scan_inputs [get_ports rst_core_n]]
set core_ports_out [concat $ingress_outputs $egress_outputs $core_scan_outputs]

set_input_delay  {*}$core_clock -max 4500.0 $core_ports_in
set_input_delay  {*}$core_clock -min 0.0    $core_ports_in
set_output_delay {*}$core_clock -max 4500.0 $core_ports_out
set_output_delay {*}$core_clock -min 0.0    $core_ports_out

# ----------------------------------------------------------------------------
# Ports on clk_ring
# ----------------------------------------------------------------------------

set ring_ports_in  [concat $ring_inputs $ring_scan_inputs [get_ports rst_ring_n]]
set ring_ports_out [concat $ring_outputs $ring_scan_outputs]

set_input_delay  {*}$ring_clock -max 4500.0 $ring_ports_in
set_input_delay  {*}$ring_clock -min 0.0    $ring_ports_in
set_output_delay {*}$ring_clock -max 4500.0 $ring_ports_out
set_output_delay {*}$ring_clock -min 0.0    $ring_ports_out
