# ============================================================================
# layer_rc.tcl    Resistance of the top power layers
# ============================================================================

# The platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021). The values
# are those of the kit's extraction rules, in kohm per um at minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
