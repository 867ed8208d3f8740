# ============================================================================
# macros.tcl    Placement of the payload banks and context macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set banks    [dict create]
set contexts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {^u_payload\D*(\d+)} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {^u_complete\.u_(map_low|map_high|info)\.} $name -> role]} {
    dict set contexts $role $inst
  }
}
if {[dict size $banks] != 16 || [dict size $contexts] != 3} {
  utl::error FLW 901 "found [dict size $banks] payload banks and [dict size $contexts] context macros, expected 16 and 3"
}

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

set bank_master [[dict get $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Facing pins of a pair stand this far apart, room for the bank's write mux, address and read gating
set channel     14.0

set pair_width  [expr {2 * $bank_width + $channel}]
set group_width [expr {2 * $pair_width}]
set band_width  [expr {($core_width - 2 * $group_width) / 3.0}]
set group_left  [list [expr {$core_left + $band_width}] \
                      [expr {$core_left + 2 * $band_width + $group_width}]]

# Even banks fill the north row and odd banks the south row, west to east. Pins sit on the macro's west
# edge, so the left bank of each pair is mirrored to face its partner, and the south row is flipped so
# that the read data pins of both rows face the spine.
foreach index [lsort -integer [dict keys $banks]] {
  set position [expr {$index / 2}]
  set group    [expr {$position / 4}]
  set pair     [expr {($position % 4) / 2}]
  set side     [expr {$position % 2}]
  set x [expr {[lindex $group_left $group] + $pair * $pair_width + $side * ($bank_width + $channel)}]
  if {$index % 2 == 0} {
    set y [expr {$core_top - $bank_height}]
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
  } else {
    set y $core_bottom
    set orientation [expr {$side == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Context macros
# ----------------------------------------------------------------------------

# The slot maps and the context info stand against the west edge of the centre band with their pins
# facing east into the completion logic. The maps sit above the spine and the info below it, a small gap
# apart because place_macro moves each one onto the pin tracks.
set context_gap    1.0
set context_master [[dict get $contexts info] getMaster]
set context_height [expr {[$context_master getHeight] / double($dbu)}]
set centre_left    [expr {[lindex $group_left 0] + $group_width}]
set spine_top      [expr {$core_top - $bank_height}]
set spine_bottom   [expr {$core_bottom + $bank_height}]

place_macro -macro_name [[dict get $contexts map_low] getName] -orientation MY \
  -location [list $centre_left $spine_top]
place_macro -macro_name [[dict get $contexts map_high] getName] -orientation MY \
  -location [list $centre_left [expr {$spine_top + $context_height + $context_gap}]]
place_macro -macro_name [[dict get $contexts info] getName] -orientation MY \
  -location [list $centre_left [expr {$spine_bottom - $context_height}]]

foreach inst [concat [dict values $banks] [dict values $contexts]] {
  $inst setPlacementStatus FIRM
}
