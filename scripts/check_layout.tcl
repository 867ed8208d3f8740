# ============================================================================
# check_layout.tcl    Floorplan, pin and scan targets on the placed rsm
# ============================================================================

set placed_odb  [expr {[info exists ::env(LAYOUT_ODB)]  ? $::env(LAYOUT_ODB)  : "build/flow/results/asap7/rsm/base/3_place.odb"}]
set synth_odb   [expr {[info exists ::env(SYNTH_ODB)]   ? $::env(SYNTH_ODB)   : "build/flow/results/asap7/rsm/base/1_synth.odb"}]
set flow_config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "tb/pending"}]

set failures   0
set open_items 0

# Open items of this script stand in the pending list under the target's name in words joined by
# underscores, with no colon. A listed target that fails is open and does not fail the script, and a
# listed target that passes fails it, so that its row is taken out.
set listed [dict create]
if {[file readable $pending_file]} {
  set pending [open $pending_file]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^([a-z0-9_]+)\s+\S} $line -> key]} {
      dict set listed $key 1
    }
  }
  close $pending
}

proc result {name passed figure} {
  global failures listed
  set key [string map {" " _ . _ : _} [string tolower $name]]
  if {$passed && [dict exists $listed $key]} {
    incr failures
    puts [format "%-6s %-34s %s, but %s is still in the pending list" FAIL $name $figure $key]
  } elseif {!$passed && [dict exists $listed $key]} {
    incr ::open_items
    puts [format "%-6s %-34s %s, listed as %s" OPEN $name $figure $key]
  } else {
    if {!$passed} {
      incr failures
    }
    puts [format "%-6s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach file [list $placed_odb $synth_odb $flow_config] {
  if {![file readable $file]} {
    puts "FAIL   input                              $file is missing"
    exit 1
  }
}

set settings [dict create]
set config [open $flow_config]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    puts "FAIL   settings                           $key is not set in $flow_config"
    exit 1
  }
}

read_db $placed_odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set synth_block [[$synth_db getChip] getBlock]

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

set start_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $start_area / $core_area}]
result "starting utilization" \
  [expr {abs($utilization - 53.0) <= 0.5}] \
  [format "%.2f%% of %.0f um2, synthesized cells and macros over the core" $utilization $core_area]

# The outline is set by coordinates, so the settings must give the database's die. The floorplan snaps the
# core to whole rows and sites, which moves its edges by less than a row.
proc core_snapped {set placed dbu} {
  foreach a $set b $placed {
    if {abs($a - $b) > 0.3 * $dbu} {
      return 0
    }
  }
  return 1
}

set die_ratio  [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set die_um2    [expr {[microns [$die dx]] * [microns [$die dy]]}]
set set_die    [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
set set_core   [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
set placed_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set placed_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result "outline 1.6:1" \
  [expr {abs($die_ratio / 1.6 - 1.0) <= 0.0125 && abs($core_ratio / 1.6 - 1.0) <= 0.02 && $die_um2 <= 61600.0 \
         && $set_die eq $placed_die && [core_snapped $set_core $placed_core $dbu]}] \
  [format "die %.2f x %.2f um (%.3f, %.0f um2), core %.2f x %.2f um (%.3f), as set in %s" \
     [microns [$die dx]] [microns [$die dy]] $die_ratio $die_um2 [microns [$core dx]] [microns [$core dy]] $core_ratio \
     $flow_config]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The pin edge of a macro is the side of its outline that holds its first data pin
proc pin_edge {inst pin} {
  set box  [$inst getBBox]
  set mark [[$inst findITerm $pin] getBBox]
  set x    [expr {([$mark xMin] + [$mark xMax]) / 2}]
  return [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? "west" : "east"}]
}

set banks    [dict create]
set contexts [list]
set macros   [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {^u_payload\D*(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
    lappend macros $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend contexts $inst
    lappend macros $inst
  }
}
result "macros found" [expr {[dict size $banks] == 16 && [llength $contexts] == 3}] \
  "[dict size $banks] banks, [llength $contexts] context macros"

set north [list]
set south [list]
set flush_errors [list]
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {$index % 2 == 0} {
    lappend north [list [$box xMin] $inst]
    if {abs([microns [expr {[$core yMax] - [$box yMax]}]]) > 0.1} {
      lappend flush_errors "bank $index"
    }
  } else {
    lappend south [list [$box xMin] $inst]
    if {abs([microns [expr {[$box yMin] - [$core yMin]}]]) > 0.1} {
      lappend flush_errors "bank $index"
    }
  }
}
result "bank rows flush with core" [expr {[llength $flush_errors] == 0}] \
  [expr {[llength $flush_errors] ? "off the edge: [join $flush_errors {, }]" : "even banks north, odd banks south"}]

set pair_errors [list]
set narrowest 1e9
foreach row [list $north $south] {
  set row [lsort -integer -index 0 $row]
  for {set k 0} {$k + 1 < [llength $row]} {incr k 2} {
    set left  [lindex $row $k 1]
    set right [lindex $row [expr {$k + 1}] 1]
    set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set narrowest [expr {min($narrowest, $channel)}]
    if {[pin_edge $left {rd_out[0]}] ne "east" || [pin_edge $right {rd_out[0]}] ne "west" || $channel < 14.0} {
      lappend pair_errors "[$left getName] and [$right getName]"
    }
  }
}
result "facing bank pairs" [expr {[llength $pair_errors] == 0 && [llength $north] == 8}] \
  [expr {[llength $pair_errors] ? "not facing or too close: [join $pair_errors {; }]" : [format "8 pairs, narrowest channel %.2f um" $narrowest]}]

# The spine carries the read bus. It shrinks to about 21 um when CONTEXTS is 32, so 20 um is the floor.
set spine_bottom 0
set spine_top    [$core yMax]
foreach entry $south {
  set spine_bottom [expr {max($spine_bottom, [[[lindex $entry 1] getBBox] yMax])}]
}
foreach entry $north {
  set spine_top [expr {min($spine_top, [[[lindex $entry 1] getBBox] yMin])}]
}
set spine [microns [expr {$spine_top - $spine_bottom}]]
result "spine between rows" [expr {$spine >= 20.0}] [format "%.2f um" $spine]

# Centre band between the west and east bank groups
set die_centre   [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_left  [$die xMin]
set centre_right [$die xMax]
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {[$box xMax] <= $die_centre} {
    set centre_left [expr {max($centre_left, [$box xMax])}]
  } elseif {[$box xMin] >= $die_centre} {
    set centre_right [expr {min($centre_right, [$box xMin])}]
  }
}
set context_errors [list]
foreach inst $contexts {
  set box  [$inst getBBox]
  set edge [pin_edge $inst {rdata_out[0]}]
  set middle [expr {($centre_left + $centre_right) / 2}]
  set facing [expr {([$box xMax] <= $middle) == ($edge eq "east")}]
  if {[$box xMin] < $centre_left || [$box xMax] > $centre_right || !$facing} {
    lappend context_errors [$inst getName]
  }
}
result "context macros in centre band" [expr {[llength $context_errors] == 0}] \
  [expr {[llength $context_errors] ? "misplaced: [join $context_errors {, }]" : \
     [format "pins face the band, band %.2f to %.2f um" [microns $centre_left] [microns $centre_right]]}]

set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set keepouts [list]
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
result "macro keep-outs" [expr {$intruders == 0}] \
  "$intruders cells within [dict get $settings MACRO_ROWS_HALO_X] um of a macro"

set grid [$tech getManufacturingGrid]
set illegal [list]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] \
                 && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set apart 1
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$box xMax] > [$second xMin] \
        && [$box yMin] < [$second yMax] && [$box yMax] > [$second yMin]} {
      set apart 0
    }
  }
  if {!($inside && $placed && $on_grid && $apart)} {
    lappend illegal [$inst getName]
  }
}
result "macros legal" [expr {[llength $illegal] == 0}] \
  [expr {[llength $illegal] ? "outside the die, unplaced, off grid or overlapping: [join $illegal {, }]" : "inside the die, placed, on grid, apart"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
set first_unconnected ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$first_unconnected eq ""} {
        set first_unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set supplies [list]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
result "supplies connected" [expr {$unconnected == 0 && [llength $supplies] == 2}] \
  [expr {$unconnected ? "$unconnected supply pins unconnected (e.g. $first_unconnected)" : "every supply pin on [join [lsort $supplies] { or }]"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set pin_errors [dict create]
set pin_count  0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED} || [$box dx] == 0} {
    dict lappend pin_errors unplaced $name
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  set central [expr {$x >= $centre_left && $x <= $centre_right}]
  switch -glob -- $name {
    ina_*   { set good [expr {$side eq "west" && $y >= $die_middle}] }
    inb_*   { set good [expr {$side eq "west" && $y <= $die_middle}] }
    out_*   { set good [expr {$side eq "east"}] }
    ring_*  { set good [expr {$side eq "north" && $central}] }
    clk_*   -
    rst_*   { set good [expr {$side eq "south" && $central}] }
    scan_*  -
    test_*  { set good [expr {$side eq "south"}] }
    default { set good 0 }
  }
  if {!$good} {
    dict lappend pin_errors $side $name
  }
}
set pin_summary [list]
dict for {side names} $pin_errors {
  lappend pin_summary "[llength $names] wrong on $side (e.g. [lindex $names 0])"
}
result "pin sides" [expr {[dict size $pin_errors] == 0}] \
  [expr {[dict size $pin_errors] ? [join $pin_summary {; }] : "$pin_count signal pins on their sides"}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A scan enable counts as reached when its net leads back to scan_en through buffers alone
set scan_net [[$block findBTerm scan_en] getNet]
set reached  [dict create [$scan_net getName] 1]
proc from_scan_en {net} {
  global reached
  set seen [list]
  while {$net ne "NULL" && ![dict exists $reached [$net getName]]} {
    lappend seen [$net getName]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength $seen] > 64} {
      foreach name $seen { dict set reached $name 0 }
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set verdict [dict get $reached [$net getName]]
  foreach name $seen { dict set reached $name $verdict }
  return $verdict
}

set plain_flops 0
set scan_flops  0
set loose       0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    incr plain_flops
  } elseif {[string match SDF* $master] || [string match ICG* $master]} {
    if {[string match SDF* $master]} {
      incr scan_flops
    }
    if {![from_scan_en [[$inst findITerm SE] getNet]]} {
      incr loose
    }
  }
}
result "scan flops" [expr {$plain_flops == 0 && $scan_flops > 0 && $loose == 0}] \
  "$scan_flops scan flops, $plain_flops plain flops or latches, $loose scan enables not from scan_en"

# Chains: each scan input leads through SI and QN, and through buffers or inverters, to its scan output.
# Chain 15 holds the clk_ring flops and the others the clk_core flops. No chain may end on a synchronizer's
# first stage. The clock of a flop is traced back to its port through buffers and clock gates.
proc driven_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan flops whose SI a net reaches, and ports, directly or through buffers and inverters
proc scan_loads {net} {
  set found {}
  set ports {}
  set nets  [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    foreach bterm [[lindex $nets $index] getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

set chained     [dict create]
set chain_notes [list]
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain == 15 ? "clk_ring" : "clk_core"}]
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last   ""
  set ended  0
  for {set step 0} {$step < 20000 && $net ne "NULL"} {incr step} {
    lassign [scan_loads $net] found ports
    if {[llength $found] == 0 && "scan_out\[$chain\]" in $ports} {
      set ended 1
      break
    }
    if {[llength $found] != 1} {
      if {[llength $found] > 1} {
        lappend chain_notes "chain $chain forks after $length flops"
      }
      break
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      lappend chain_notes "$name twice on chains"
      break
    }
    dict set chained $name $chain
    if {[driven_port [[$inst findITerm CLK] getNet]] ne $domain} {
      lappend chain_notes "$name on chain $chain is not clocked by $domain"
    }
    incr length
    set last $name
    set next [[$inst findITerm QN] getNet]
    set net $next
  }
  if {!$ended || $length == 0} {
    lappend chain_notes "chain $chain is broken after $length flops"
  } elseif {[regexp {(^|\.)u_\w*(sync|reset)\.stage1} $last]} {
    lappend chain_notes "chain $chain ends on the synchronizer stage $last"
  }
}
set unchained [expr {$scan_flops - [dict size $chained]}]
if {$unchained} {
  lappend chain_notes "$unchained scan flops on no chain"
}
result "scan chains" [expr {[llength $chain_notes] == 0}] \
  [expr {[llength $chain_notes] ? [join [lrange $chain_notes 0 4] {; }] : "16 chains hold all [dict size $chained] scan flops"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [$tech findLayer M7]
set setting   [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set high      [list]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      lappend high [$net getName]
      break
    }
  }
}
result "signal layers to M7" \
  [expr {$setting ne "NULL" && [$setting getRoutingLevel] <= [$top_layer getRoutingLevel] && [llength $high] == 0}] \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], [llength $high] pins or routes above M7"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "LAYOUT CHECK FAILED: $failures of the targets above"
  exit 1
}
if {$open_items} {
  puts "LAYOUT CHECK PASSED with $open_items open item of the pending list"
} else {
  puts "LAYOUT CHECK PASSED"
}
