# ============================================================================
# clock_tree_slew_limit.tcl    Constraints copy with a clock-path slew limit
# ============================================================================

set case_root [expr {[info exists ::env(CASE_ROOT)]   ? $::env(CASE_ROOT)   : "build/checks/cases/clock_tree_slew_limit"}]
set limit     [expr {[info exists ::env(SLEW_LIMIT)]  ? $::env(SLEW_LIMIT)  : 20.0}]

# The mode SDCs source constraints/common.sdc from the working folder, so the copy is a project root of its own
file mkdir $case_root/constraints
foreach file [glob constraints/*.sdc] {
  file copy -force $file $case_root/constraints
}

set common [open $case_root/constraints/common.sdc a]
puts $common ""
puts $common "set_max_transition $limit -clock_path \[all_clocks\]"
close $common
puts "constraints under $case_root limit clock-path slew to $limit ps"
