# ============================================================================
# check_layout_stale_row.tcl    Pending list with a row for a met target
# ============================================================================

set source_pending [expr {[info exists ::env(SOURCE_PENDING)] ? $::env(SOURCE_PENDING) : "tb/pending"}]
set case_pending   [expr {[info exists ::env(CASE_PENDING)] ? $::env(CASE_PENDING) : "build/checks/cases/check_layout_stale_row.pending"}]

# The outline passes on every layout of this floorplan, so a row for it must fail the check
set input [open $source_pending]
set text  [read $input]
close $input
append text "outline_1_6_1  a row left behind after its target was met\n"

file mkdir [file dirname $case_pending]
set output [open $case_pending w]
puts -nonewline $output $text
close $output
puts "wrote $case_pending with a row for the outline"
puts "run: PENDING=$case_pending make check-layout, which must fail"
