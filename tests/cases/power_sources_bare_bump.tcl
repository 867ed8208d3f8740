# ============================================================================
# power_sources_bare_bump.tcl    Floorplan copy with no VDD strap under a bump
# ============================================================================

set source_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/2_floorplan.odb"}]
set case_odb   [expr {[info exists ::env(CASE_ODB)]   ? $::env(CASE_ODB)   : "build/checks/cases/power_sources_bare_bump.odb"}]

read_db $source_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The first VDD bump sits a quarter pitch into the core. Every VDD M9 strap within 10 um of it goes,
# so its 16 um pad lands on VSS alone.
set bump_x [expr {[$core xMin] + round(12.5 * $dbu)}]
set reach  [expr {round(10.0 * $dbu)}]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
        && [$box xMax] > $bump_x - $reach && [$box xMin] < $bump_x + $reach} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "$source_odb has no VDD M9 strap near x = [expr {$bump_x / double($dbu)}] um"
}
puts "$removed VDD M9 straps removed around x = [expr {$bump_x / double($dbu)}] um"

file mkdir [file dirname $case_odb]
write_db $case_odb
