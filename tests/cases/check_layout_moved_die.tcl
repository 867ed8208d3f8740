# ============================================================================
# check_layout_moved_die.tcl    Flow settings with a die that the database lacks
# ============================================================================

set source_config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set case_config   [expr {[info exists ::env(CASE_CONFIG)] ? $::env(CASE_CONFIG) : "build/checks/cases/check_layout_moved_die.mk"}]

# The die grows by 10 um in x, as a change of the settings after the floorplan would make it
set input [open $source_config]
set text  [read $input]
close $input
if {![regsub -line {^(export DIE_AREA\s+=\s+0 0 )([0-9.]+)} $text {\1322.72} text]} {
  puts "DIE_AREA not found in $source_config"
  exit 1
}

file mkdir [file dirname $case_config]
set output [open $case_config w]
puts -nonewline $output $text
close $output
puts "wrote $case_config with the die 10 um wider"
