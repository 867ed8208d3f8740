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
