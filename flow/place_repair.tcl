# ============================================================================
# place_repair.tcl    Setup repair on the legal placement
# ============================================================================

# The repair runs inside the detailed placement step, so that 3_place.odb and every later stage carry it.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
optimize_mirroring

# Buffers from timing-driven placement and this repair have no supply until connected
global_connect
utl::info FLW 920 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_metrics 3 "place repair" true false
