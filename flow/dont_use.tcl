# ============================================================================
# dont_use.tcl    Cell restrictions for the repair steps
# ============================================================================

# The repair in the floorplan step reads no DONT_USE_CELLS of its own, and would otherwise size with
# RVT and fractional-drive cells.
set_dont_use $::env(DONT_USE_CELLS)
