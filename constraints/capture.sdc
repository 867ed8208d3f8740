# ============================================================================
# capture.sdc    Scan capture mode constraints of rsm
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

# Capture mode: test_mode high
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its fall from shift to capture and its rise after the capture edge are
# timed within a test period to the SE pins of the scan flops and the SE and ENA pins of the clock gates.
# It is an input of clk_core, so chain 15's clk_ring flops take it across the handshake's bound.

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
