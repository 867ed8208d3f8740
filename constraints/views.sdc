# ============================================================================
# views.sdc    Function mode of rsm for the timing models
# ============================================================================

# write_timing_model adds an input's driving cell to every arc from that input, the clock ports' included,
# so the function constraints are read here with set_driving_cell turned off. The chip's own drivers are
# timed against the models' input capacitance instead.
rename set_driving_cell set_driving_cell_of_sta
proc set_driving_cell {args} {}

source constraints/func.sdc

rename set_driving_cell {}
rename set_driving_cell_of_sta set_driving_cell

# With scan_en held low, the kit's ICG passes no rising edge in OpenSTA where ENA is !scan_en, so the
# registers below every rsm_clock_open would get no arcs (out_tvalid and out_tlast among them). The case is
# released as in the clock tree check, and scan_en is cut from the model, which describes the function mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
