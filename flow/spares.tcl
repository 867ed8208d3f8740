# ============================================================================
# spares.tcl    Spare cells on a 25 um grid
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set tile_um          25.0
set logic_floor_um2  5.0
set edge_margin_um   4.0
set area_share       0.024
set dense_radius_um  30.0

# ----------------------------------------------------------------------------
# Spare module
# ----------------------------------------------------------------------------

# One module holds a scan flop and eight gates. AO22 serves as the multiplexer, with an inverter for the
# select. The respin needs one flop and under 15 gates in the merge, and four flops and about 20 gates in
# the register block, so both places get extra modules.
set module {
  flop0  SDFHx1
  nand0  NAND2x2
  nand1  NAND2x2
  nor0   NOR2x2
  aoi0   AOI22x1
  oai0   OAI22x1
  mux0   AO22x2
  inv0   INVx4
  buf0   BUFx4f
  xor0   XOR2x2
}

set module_area 0.0
dict for {role cell} $module {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 930 "spare master $cell is missing"
  }
  set module_area [expr {$module_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set module_width 0
dict for {role cell} $module {
  incr module_width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Logic area per tile
# ----------------------------------------------------------------------------

set tile [expr {round($tile_um * $dbu)}]

set total_area   0.0
set merge_points {}
set regs_points  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set key  [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]
  if {![info exists logic_area($key)]} {
    set logic_area($key) 0.0
    set sum_x($key)      0.0
    set sum_y($key)      0.0
    set cells($key)      0
  }
  set logic_area($key) [expr {$logic_area($key) + $area}]
  set sum_x($key)      [expr {$sum_x($key) + $x}]
  set sum_y($key)      [expr {$sum_y($key) + $y}]
  incr cells($key)
  set total_area [expr {$total_area + $area}]

  set name [$inst getName]
  if {[string match u_merge.* $name]} {
    lappend merge_points [list $x $y]
  } elseif {[string match u_regs.* $name]} {
    lappend regs_points [list $x $y]
  }
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

if {[llength $merge_points] == 0 || [llength $regs_points] == 0} {
  utl::error FLW 931 "no merge or register block cells found to place the dense spares by"
}
set dense_centres [list [centroid $merge_points] [centroid $regs_points]]

# ----------------------------------------------------------------------------
# Modules per tile
# ----------------------------------------------------------------------------

# Modules follow each tile's logic area, so that the spares take the set share of the cell area, and
# every tile of logic gets at least one. Tiles within reach of the merge and the register block get two more.
# The floor is a fifth of the density rule's, because the tree and repair buffers later fill tiles that
# hold little logic now (one tile of run 04 reached the rule's 25 um2 with no spare in it).
set per_um2 [expr {$area_share / $module_area}]
set plan    [dict create]
foreach key [lsort -dictionary [array names logic_area]] {
  if {$logic_area($key) < $logic_floor_um2} {
    continue
  }
  set count [expr {max(1, int(round($logic_area($key) * $per_um2)))}]
  set x [expr {$sum_x($key) / $cells($key)}]
  set y [expr {$sum_y($key) / $cells($key)}]

  # Modules stay this far inside their tile, because legalization spilled modules placed at a centroid
  # near a tile edge into the neighbouring tile (three short tiles in run 04)
  lassign [split $key ,] column row
  set margin [expr {$edge_margin_um * $dbu}]
  set left   [expr {[$core xMin] + $column * $tile + $margin}]
  set right  [expr {min([$core xMin] + ($column + 1) * $tile, [$core xMax]) - $margin - $module_width}]
  set bottom [expr {[$core yMin] + $row * $tile + $margin + ($count / 2) * $row_height}]
  set top    [expr {min([$core yMin] + ($row + 1) * $tile, [$core yMax]) - $margin - ($count - $count / 2) * $row_height}]
  set x [expr {max($left, min($right, $x))}]
  set y [expr {max($bottom, min($top, $y))}]
  foreach centre $dense_centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / double($dbu)}]
    if {$distance < $dense_radius_um} {
      incr count 2
    }
  }
  dict set plan $key [list $count $x $y]
}

# ----------------------------------------------------------------------------
# Creation
# ----------------------------------------------------------------------------

set enable_net [[$block findBTerm scan_en] getNet]

# Spare flops are clocked like the registers that are never gated, below the second cell of an always-open
# pair, so that they too sit two gates deep. Each tile takes the nearest pair, and the tree step clones
# the second cell where its registers lie.
source flow/clock_trace.tcl

set open_cells {}
foreach first [[[$block findBTerm clk_core] getNet] getITerms] {
  if {![always_open [$first getInst]]} {
    continue
  }
  foreach second [[[[$first getInst] findITerm GCLK] getNet] getITerms] {
    if {[$second isInputSignal] && [always_open [$second getInst]]} {
      lappend open_cells [$second getInst]
    }
  }
}
if {[llength $open_cells] == 0} {
  utl::error FLW 933 "no always-open pair on clk_core to clock the spare flops"
}

proc nearest_open_clock {cells x y} {
  set best ""
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    set reach [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $reach < $best_reach} {
      set best $cell
      set best_reach $reach
    }
  }
  return [[$best findITerm GCLK] getNet]
}

set spare_area  0.0
set spare_count 0
set held        {}
set held_nets   {}
dict for {key entry} $plan {
  lassign [split $key ,] column row
  lassign $entry count centre_x centre_y
  set prefix "spare_${column}_${row}"

  # Tie
  set tie      [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net  [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
  $tie setPlacementStatus PLACED
  lappend held $tie

  # Modules, stacked a row apart around the tile's logic centroid
  set clock_net [nearest_open_clock $open_cells $centre_x $centre_y]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {int($centre_x)}]
    set y [expr {int($centre_y + ($index - $count / 2) * $row_height)}]
    dict for {role cell} $module {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst   [odb::dbInst_create $block $master ${prefix}_${role}_${index}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr spare_count

      # Flops join a chain when the chains are stitched. Their data input is tied. They stay free of
      # dont_touch, since the tree step moves their clock pins.
      if {[string match flop* $role]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm D] connect $tie_net
        set output [odb::dbNet_create $block ${prefix}_${role}_${index}_qn]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
        continue
      }

      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend held $inst
    }
  }
  lappend held_nets $tie_net
}

# Supplies first, since global_connect skips a dont_touch instance
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

set share [expr {100.0 * $spare_area / $total_area}]
utl::info FLW 932 [format "%d spare cells in %d tiles, %.1f um2, %.2f%% of %.0f um2 of cells" \
  $spare_count [dict size $plan] $spare_area $share $total_area]
