# ============================================================================
# corner.tcl    Timing model and parasitics of rsm at one corner
# ============================================================================

set corner $::env(VIEWS_CORNER)

if {![llength $::env(VIEWS_LIBERTY)] || $::env(VIEWS_RC_RULES) eq ""} {
  error "the flow named no libraries or extraction rules for the $corner corner"
}
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source constraints/views.sdc

write_timing_model -library_name rsm_$corner -cell_name rsm $::env(VIEWS_LIB)
