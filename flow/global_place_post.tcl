# ============================================================================
# global_place_post.tcl    Spares and scan chains after global placement
# ============================================================================

# Spares come first, so that their flops join the chains
source flow/spares.tcl
source flow/scan_stitch.tcl
