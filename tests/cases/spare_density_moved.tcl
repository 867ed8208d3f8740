# ============================================================================
# spare_density_moved.tcl    Database copy with one square's spares moved away
# ============================================================================

set source_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set case_odb   [expr {[info exists ::env(CASE_ODB)]   ? $::env(CASE_ODB)   : "build/checks/cases/spare_density_moved.odb"}]

read_db $source_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tile  [expr {25 * $dbu}]

# Square with the most logic that holds spares
set logic  [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]
  if {[string match spare_* [$inst getName]]} {
    dict lappend spares $key $inst
  } else {
    dict set logic $key [expr {([dict exists $logic $key] ? [dict get $logic $key] : 0.0) + [$master getArea]}]
  }
}
set chosen ""
dict for {key area} $logic {
  if {[dict exists $spares $key] && ($chosen eq "" || $area > [dict get $logic $chosen])} {
    set chosen $key
  }
}
if {$chosen eq ""} {
  error "no square of $source_odb holds spare cells"
}

# Its spares go one square east, or west at the east edge
lassign [split $chosen ,] column row
set shift [expr {[$core xMin] + ($column + 2) * $tile <= [$core xMax] ? $tile : -$tile}]
foreach inst [dict get $spares $chosen] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
}
puts "[llength [dict get $spares $chosen]] spares of square ($column,$row) moved by [expr {$shift / $dbu}] um"

file mkdir [file dirname $case_odb]
write_db $case_odb
