# ============================================================================
# spare_density_detached.tcl    Database copy with spare flops off clock and chain
# ============================================================================

set source_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set case_odb   [expr {[info exists ::env(CASE_ODB)]   ? $::env(CASE_ODB)   : "build/checks/cases/spare_density_detached.odb"}]

read_db $source_odb
set block [ord::get_db_block]

set flops [list]
foreach inst [$block getInsts] {
  if {[string match spare_*flop* [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < 2} {
  error "$source_odb holds fewer than two spare flops"
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

# The first spare flop is clocked from a tie cell, the second loses its scan input
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_clock_tie]
$tie setLocation {*}[[lindex $flops 0] getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block case_clock_low]
[$tie findITerm L] connect $low
[[lindex $flops 0] findITerm CLK] disconnect
[[lindex $flops 0] findITerm CLK] connect $low

[[lindex $flops 1] findITerm SI] disconnect
puts "[[lindex $flops 0] getName] clocked from a tie cell, [[lindex $flops 1] getName] without a scan input"

file mkdir [file dirname $case_odb]
write_db $case_odb
