# ============================================================================
# power_sources.tcl    Bump feed points for the drop analysis
# ============================================================================

# The chip's bumps feed each rail at a 50 um pitch, with the VSS array offset by half a pitch in both
# directions. Each bump becomes a source point on the nearest M9 strap of its net, under the bump.
set layout_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/2_floorplan.odb"}]
set output     [expr {[info exists ::env(SOURCES_TOML)] ? $::env(SOURCES_TOML) : "signoff/power_sources.toml"}]
set pitch_um   50.0
set layer_name M9

if {![file readable $layout_odb]} {
  puts stderr "power_sources: $layout_odb is missing"
  exit 1
}
read_db $layout_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Straps of each rail
# ----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "power_sources: no net $name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
        dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength [dict get $straps $name]] == 0} {
    puts stderr "power_sources: $name has no $layer_name straps"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Bumps and their feed points
# ----------------------------------------------------------------------------

proc nearest_point {boxes x y} {
  set best ""
  set best_distance inf
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set px [expr {min(max($x, $x_min + 1), $x_max - 1)}]
    set py [expr {min(max($y, $y_min + 1), $y_max - 1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

set pitch [expr {round($pitch_um * $dbu)}]
set file  [open $output w]
puts $file "# power_sources.toml    Bump feed points, written by scripts/power_sources.tcl"
puts $file ""
puts $file "\[power\]"
foreach name {VDD VSS} offset {0.25 0.75} {
  set points {}
  for {set y [expr {[$core yMin] + round($offset * $pitch)}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + round($offset * $pitch)}]} {$x < [$core xMax]} {incr x $pitch} {
      lassign [nearest_point [dict get $straps $name] $x $y] px py
      lappend points [format {["%s", %.3f, %.3f]} $layer_name [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    }
  }
  puts $file "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  puts "power_sources: [llength $points] feed points for $name"
}
close $file
