# ============================================================================
# pins.tcl    Pin sides of rsm
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {($die_bottom + $die_top) / 2.0}]
set die_centre [expr {($die_left + $die_right) / 2.0}]

# ----------------------------------------------------------------------------
# Centre band between the bank groups
# ----------------------------------------------------------------------------

set centre_left  $die_left
set centre_right $die_right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set left  [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$right <= $die_centre} {
    set centre_left [expr {max($centre_left, $right)}]
  } elseif {$left >= $die_centre} {
    set centre_right [expr {min($centre_right, $left)}]
  }
}

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports ina_*] -region left:$die_middle-$die_top
set_io_pin_constraint -pin_names [get_ports inb_*] -region left:$die_bottom-$die_middle
set_io_pin_constraint -pin_names [get_ports out_*] -region right:*
set_io_pin_constraint -pin_names [get_ports ring_*] -region top:$centre_left-$centre_right

# The clock and reset pins sit in the middle of the south edge, under the clock root
set clock_left  [expr {$die_centre - 4.0}]
set clock_right [expr {$die_centre + 4.0}]
set_io_pin_constraint -pin_names [get_ports {clk_core clk_ring rst_core_n rst_ring_n}] \
  -region bottom:$clock_left-$clock_right
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] \
  -region bottom:$centre_left-$centre_right
