# ============================================================================
# common.sdc    Port groups, electrical limits and derates of rsm
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set ingress_inputs  [get_ports {ina_tvalid ina_tdata[*] ina_tkeep[*] ina_tlast ina_tuser[*]
                                inb_tvalid inb_tdata[*] inb_tkeep[*] inb_tlast inb_tuser[*]}]
set ingress_outputs [get_ports {ina_tready inb_tready}]
set egress_inputs   [get_ports {out_tready}]
set egress_outputs  [get_ports {out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_tuser[*]}]
set ring_inputs     [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs    [get_ports {ring_out_valid ring_out_data[*]}]
set test_inputs     [get_ports {test_mode scan_en}]

# Chain 15 holds the clk_ring registers, the other chains clk_core
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                  scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_inputs  [get_ports {scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram and fakeregfile views are typical only, so the macros carry twice the derate
set typical_only_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only_macros
set_timing_derate -cell_delay -late  1.10 $typical_only_macros

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# ----------------------------------------------------------------------------
# Ring handshake between clk_ring and clk_core
# ----------------------------------------------------------------------------

set crossing_bound [get_property [get_clocks clk_core] period]

# The request address and data stay stable in clk_ring until the request toggle has passed its two-flop
# synchronizer in clk_core, so the crossing is bounded to one core period rather than timed as a clocked path.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The acknowledge toggle and read data return the same way into clk_ring, as does the core reset into its
# synchronizer, so they carry the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The synchronizers absorb any phase between the clocks, so no hold relation exists across the handshake.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Hold is likewise meaningless on the return path of the handshake.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
