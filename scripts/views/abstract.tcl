# ============================================================================
# abstract.tcl    LEF abstract of rsm
# ============================================================================

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply mesh as pins
# ----------------------------------------------------------------------------

# M8 and M9 hold only the supply mesh. Its straps become pin shapes of VDD and VSS and leave the wiring of
# this session, so that the abstract obstructs M1 to M7 alone and the chip can join the mesh on either layer.
set mesh_layers {M8 M9}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set shapes [dict create]
  foreach box [$pin getBoxes] {
    dict set shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] in $mesh_layers} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $mesh_layers} {
        continue
      }
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $shapes $shape]} {
        odb::dbBox_create $pin $layer {*}[lrange $shape 1 end]
        dict set shapes $shape 1
      }
      odb::dbSBox_destroy $box
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
