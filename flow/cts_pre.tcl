# ============================================================================
# cts_pre.tcl    The clk_core tree by gate level, before the builder
# ============================================================================

# The trunk runs along the spine on M6 and up and down the bands on M5, so the estimate of every clock
# wire takes those layers' values instead of the platform's 51 ohm/um.
set_wire_rc -clock -layers {M5 M6}

source flow/clock_trace.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set root  [[$block findBTerm clk_core] getNet]

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {master name input loads} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set output [new_clock_net ${name}_clk]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# A clone keeps the gate's enable, test enable and clock, and takes over the given loads
proc clone_gate {gate name loads} {
  set clone [odb::dbInst_create [ord::get_db_block] [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set output [new_clock_net ${name}_clk]
  [$clone findITerm GCLK] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $clone
}

# ----------------------------------------------------------------------------
# Gate levels
# ----------------------------------------------------------------------------

# The banks leave the tree and the depth of every register is checked
source flow/clock_levels.tcl

# ----------------------------------------------------------------------------
# Entry gate clones
# ----------------------------------------------------------------------------

# An entry gate's registers lie where their data is, often across a band, so the gate is cloned where they
# lie. Each copy drives one leaf of at most 16 clock pins within 20 um, about 13 fF with its wire, without
# a buffer. A macro clock pin (25 fF) gets a copy of its own. A leaf buffer below each copy cost a stage of
# about 40 ps at SS, which the entry gates' enables lost as well.
set leaf_count_limit 16
set leaf_extent      [expr {round(20.0 * $dbu)}]

set clones 0
set leaf_count 0
foreach gate $entries {
  set registers {}
  set leaves    {}
  foreach iterm [net_loads [gate_output $gate]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend leaves [list $iterm]
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $registers] > 0} {
    foreach points [split_points [iterm_points $registers] $leaf_count_limit $leaf_extent] {
      lappend leaves [lmap point $points {lindex $point 2}]
    }
  }

  set index 0
  foreach leaf $leaves {
    if {$index == 0} {
      set owner $gate
    } else {
      set owner [clone_gate $gate [$gate getName]_clone_$index $leaf]
      incr clones
    }
    place_at $owner [points_centre [iterm_points $leaf]]
    incr index
  }
  incr leaf_count [llength $leaves]
}
utl::info FLW 1066 "$clones entry gate clones for $leaf_count leaves of at most $leaf_count_limit pins within 20 um"

# ----------------------------------------------------------------------------
# Unit gate clones and branch buffers
# ----------------------------------------------------------------------------

# Below each unit gate one buffer level reaches the entry gates: a branch buffer for every 8 entry gates
# within 30 um (17 fF of gate clock pins). A unit gate feeds at most 6 branch buffers within 60 um, and is
# cloned by where its branches lie, so that every unit gate stands at the centre of the entry gates that it
# feeds. Every register then sees the trunk, a unit gate, a branch buffer and an entry gate, whatever the
# size of its unit. A buffer beside each unit gate cost a stage of about 30 ps at SS, more than the gate's
# own delay grew without it.
set branch_count_limit 8
set branch_extent      [expr {round(30.0 * $dbu)}]
set region_count_limit 6
set region_extent      [expr {round(60.0 * $dbu)}]
set branch_master      [$db findMaster BUFx8_ASAP7_75t_L]

set ::unit_cells     {}
set ::branch_buffers {}
set unit_clones 0
foreach unit $units {
  set feeds [net_loads [gate_output $unit]]
  if {[llength $feeds] == 0} {
    utl::error FLW 1060 "[$unit getName] clocks nothing but banks"
  }
  set branches {}
  foreach points [split_points [iterm_points $feeds] $branch_count_limit $branch_extent] {
    lappend branches [list {*}[points_centre $points] [lmap point $points {lindex $point 2}]]
  }
  set regions [split_points $branches $region_count_limit $region_extent]

  set index 0
  foreach region $regions {
    set feeds {}
    foreach branch $region {
      lappend feeds {*}[lindex $branch 2]
    }
    if {$index == 0} {
      set gate $unit
    } else {
      set gate [clone_gate $unit [$unit getName]_clone_$index {}]
      incr unit_clones
    }
    place_at $gate [points_centre [iterm_points $feeds]]
    lappend ::unit_cells $gate
    set label [string map {\\ {} [ _ ] _ . _} [$gate getName]]

    set number 0
    foreach branch $region {
      lassign $branch x y loads
      set buffer [new_buffer $branch_master ${label}_branch_$number [gate_output $gate] $loads]
      place_at $buffer [list $x $y]
      lappend ::branch_buffers $buffer
      incr number
    }
    incr index
  }
}
utl::info FLW 1067 "$unit_clones unit gate clones, [llength $::branch_buffers] branch buffers"

# ----------------------------------------------------------------------------
# Banks below their group gates
# ----------------------------------------------------------------------------

# Each facing pair of banks gets a BUFx16f beside its clock pins, since the two pins load it with 50 fF.
# The west banks must be 50 ps ahead of the register mean for their 50 ps input hold, so a west pair gets
# a copy of its group gate beside its buffer, on the trunk like a unit gate, which put the banks 30 to
# 50 ps ahead at the tree step. On the copies that feed entry gates they were only 10 to 30 ps ahead. The
# east banks must be 40 ps behind the mean, so an east pair's buffer hangs on the nearest branch buffer
# below its group gate, and flow/cts_post.tcl adds the rest after the gate. The buffers join the tree
# before it is sized, so that the sizes count their load.
set pair_master [$db findMaster BUFx16f_ASAP7_75t_L]

set pairs [dict create]
foreach entry $::bank_clock_pins {
  lassign $entry name gate
  if {![regexp {u_bank_(\d+)\.} $name -> index]} {
    utl::error FLW 956 "bank $name has no index"
  }
  # Banks i and i + 2 face each other across a channel when i / 2 is even (flow/macros.tcl). Pairs 0 to
  # 3 form the west group, 4 to 7 the east group.
  dict lappend pairs [expr {$index % 2 + 2 * ($index / 4)}] [list $name $gate]
}

dict for {pair members} $pairs {
  set pins [lmap member $members {[$block findInst [lindex $member 0]] findITerm clk}]
  set here [points_centre [iterm_points $pins]]
  set gate [$block findInst [lindex $members 0 1]]
  if {$pair < 4} {
    set copy [clone_gate $gate [$gate getName]_clone_bank_$pair {}]
    place_at $copy $here
    set tap [gate_output $copy]
  } else {
    set taps {}
    foreach copy [gate_copies $gate] {
      foreach iterm [net_loads [gate_output $copy]] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lassign [$iterm getAvgXY] found x y
          lappend taps [list [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}] [[$iterm getInst] findITerm Y]]
        }
      }
    }
    set tap [[lindex [lsort -integer -index 0 $taps] 0 1] getNet]
  }
  place_at [new_buffer $pair_master clk_bank_pair_$pair $tap $pins] $here
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk rises from the clock pin to the spine, the channel between the north and south bank rows, and
# runs along it both ways. Tap buffers on the spine each feed the unit gates of one column of the core on
# one side of the spine, so that the trunk reaches every unit gate through the same three buffers: the root
# at the pin, the hub of its half of the spine and its tap.
set north {}
set south {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    lappend north [$box yMin]
  } else {
    lappend south [$box yMax]
  }
}
if {[llength $north] == 0 || [llength $south] == 0} {
  utl::error FLW 1068 "no bank rows found to run the trunk between"
}
set spine_y [expr {([tcl::mathfunc::min {*}$north] + [tcl::mathfunc::max {*}$south]) / 2}]

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# A column is at most 40 um wide and holds at most 6 unit gates on one side of the spine, about 30 fF with
# the wire to the band's end.
set column_count_limit 6
set column_width       [expr {round(40.0 * $dbu)}]

set unit_pins [iterm_points [net_loads $root]]
set columns   {}
foreach half {west east} {
  foreach side {north south} {
    set column {}
    foreach point [lsort -integer -index 0 $unit_pins] {
      lassign $point x y
      if {($half eq "west") != ($x < $pin_x) || ($side eq "north") != ($y >= $spine_y)} {
        continue
      }
      if {[llength $column] > 0 && ([llength $column] >= $column_count_limit
                                    || $x - [lindex $column 0 0] > $column_width)} {
        lappend columns [list $half $column]
        set column {}
      }
      lappend column $point
    }
    if {[llength $column] > 0} {
      lappend columns [list $half $column]
    }
  }
}

# The root buffer stands at the pin, where its input adds little to the port's driver. The two hubs stand
# on the spine above it, each driving half of the spine, since one hub left the far taps 30 ps behind.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set root_buffer  [new_buffer $trunk_master clk_core_trunk_root $root {}]
place_at $root_buffer [list $pin_x [expr {[$core yMin] + $dbu}]]
set trunk_net [[$root_buffer findITerm Y] getNet]
foreach point $unit_pins {
  [lindex $point 2] disconnect
}

set ::trunk_hubs {}
set hubs        [dict create]
foreach half {west east} offset {-1 1} {
  set hub [new_buffer $trunk_master clk_core_trunk_hub_$half $trunk_net {}]
  place_at $hub [list [expr {$pin_x + $offset * $dbu}] $spine_y]
  dict set hubs $half [[$hub findITerm Y] getNet]
  lappend ::trunk_hubs $hub
}

set ::trunk_taps {}
set number 0
foreach entry $columns {
  lassign $entry half column
  set tap [new_buffer $trunk_master clk_core_trunk_tap_$number [dict get $hubs $half] [lmap point $column {lindex $point 2}]]
  place_at $tap [list [lindex [points_centre $column] 0] $spine_y]
  lappend ::trunk_taps $tap
  incr number
}
set ::trunk_cells [concat [list $root_buffer] $::trunk_hubs $::trunk_taps]
utl::info FLW 1069 [format "trunk: spine at y %.1f um, %d taps for %d unit gates" \
  [expr {$spine_y / double($dbu)}] [llength $::trunk_taps] [llength $unit_pins]]

# ----------------------------------------------------------------------------
# Sizes by measured arrival
# ----------------------------------------------------------------------------

# The levels are balanced by size from the trunk down. Each cell of a level is timed at every size of its
# ladder, with placement parasitics and its output wire, and takes the size whose arrival at its loads lies
# nearest the level's target, a percentile of the cells' earliest arrivals. Sizes that leave more than
# 85 ps of slew at a load at SS are passed over, since the clock pins may see 60 ps at TT and these cells'
# slews at TT are about two thirds of those at SS. The root and the hubs take their fastest size.
set slew_limit_ps 85.0

# Below the trunk a cell is never slowed past its level's budget, less 10 ps for the spread of its loads:
# the unit gate to its branch buffers 50 ps, the unit gate to the entry gates 90 ps and the entry gate to
# its registers 90 ps. Balanced freely, the unit level took up the trunk's 67 ps of spread and reached
# 132 ps, and its slowest cells set the latest registers. The rest of an early branch is evened out further
# down, or by flow/clock_balance.tcl.
set unit_stage_ps  50.0
set unit_level_ps  90.0
set entry_level_ps 90.0

proc load_timing {driver output} {
  set arrivals {}
  set slew 0.0
  foreach iterm [net_loads [[$driver findITerm $output] getNet]] {
    set arrival [iterm_arrival $iterm]
    if {$arrival ne ""} {
      lappend arrivals $arrival
      set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise])}]
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [list [mean_of $arrivals] $slew]
}

# A swap drops the estimate of the nets on the cell, so every size is estimated again. Limits holds the
# latest arrival allowed at a cell's loads. A cell that no size brings within its limit takes its fastest
# size within the slew limit.
proc balance_level {drivers output ladder percentile slew_limit {limits {}}} {
  if {[llength $drivers] == 0} {
    return 0.0
  }
  set db [ord::get_db]
  set timings [dict create]
  foreach master $ladder {
    foreach driver $drivers {
      $driver swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    foreach driver $drivers {
      dict lappend timings $driver [load_timing $driver $output]
    }
  }

  # Sizes within the slew limit, or the largest one
  set choices [dict create]
  set earliest {}
  dict for {driver times} $timings {
    if {[lsearch -exact $times ""] >= 0} {
      continue
    }
    set steps {}
    for {set step 0} {$step < [llength $ladder]} {incr step} {
      if {[lindex $times $step 1] <= $slew_limit} {
        lappend steps $step
      }
    }
    if {[llength $steps] == 0} {
      set steps [list [expr {[llength $ladder] - 1}]]
    }
    if {[dict exists $limits $driver]} {
      set allowed {}
      set fastest [lindex $steps 0]
      foreach step $steps {
        if {[lindex $times $step 0] <= [dict get $limits $driver]} {
          lappend allowed $step
        }
        if {[lindex $times $step 0] < [lindex $times $fastest 0]} {
          set fastest $step
        }
      }
      set steps [expr {[llength $allowed] > 0 ? $allowed : [list $fastest]}]
    }
    dict set choices $driver $steps
    lappend earliest [tcl::mathfunc::min {*}[lmap step $steps {lindex $times $step 0}]]
  }
  set earliest [lsort -real $earliest]
  set target [lindex $earliest [expr {[llength $earliest] * $percentile / 100}]]

  dict for {driver steps} $choices {
    set times [dict get $timings $driver]
    set best [lindex $steps 0]
    foreach step $steps {
      if {abs([lindex $times $step 0] - $target) < abs([lindex $times $best 0] - $target)} {
        set best $step
      }
    }
    $driver swapMaster [$db findMaster [lindex $ladder $best]]
  }
  estimate_parasitics -placement
  return $target
}

set tap_ladder    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set buffer_ladder {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gate_ladder   {ICGx1_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set trunk_percentile   80
set balance_percentile 60

set ::entry_cells {}
foreach unit [unit_gates $block] {
  lappend ::entry_cells {*}[entry_gates $unit]
}

global_connect
set_propagated_clock [all_clocks]
set targets [list \
  [balance_level [list $root_buffer] Y    $tap_ladder    0                 $slew_limit_ps] \
  [balance_level $::trunk_hubs       Y    $tap_ladder    0                 $slew_limit_ps] \
  [balance_level $::trunk_taps       Y    $tap_ladder    $trunk_percentile $slew_limit_ps]]

# Limits from each cell's clock arrival, or from that of the unit gate above a branch buffer
proc level_limits {cells budget} {
  set limits [dict create]
  foreach cell $cells {
    set gate [expr {[is_gate $cell] ? $cell : [[net_driver [[$cell findITerm A] getNet]] getInst]}]
    set arrival [iterm_arrival [$gate findITerm CLK]]
    if {$arrival ne ""} {
      dict set limits $cell [expr {$arrival + $budget}]
    }
  }
  return $limits
}

lappend targets [balance_level $::unit_cells GCLK $gate_ladder $balance_percentile $slew_limit_ps \
                   [level_limits $::unit_cells $unit_stage_ps]]
lappend targets [balance_level $::branch_buffers Y $buffer_ladder $balance_percentile $slew_limit_ps \
                   [level_limits $::branch_buffers $unit_level_ps]]
lappend targets [balance_level $::entry_cells GCLK $gate_ladder $balance_percentile $slew_limit_ps \
                   [level_limits $::entry_cells $entry_level_ps]]
utl::info FLW 1070 [format "arrival targets at SS: hubs %.1f, taps %.1f, unit gates %.1f, branch buffers %.1f, entry gates %.1f, registers %.1f ps" {*}$targets]
unset_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

# The ring clock's registers lie at both ends of the centre band, and the builder alone gave them leaves
# 170 um long (103 ps of slew at TT). Its gate is cloned into leaves like an entry gate, and its ungated
# registers get leaf buffers, so that every ring register sees one cell below the ring trunk. An ICGx4 or
# a BUFx8 drives such a leaf in about 40 ps at SS. The builder then makes the ring's trunk alone: a listed
# net gets a tree, so clk_core is left as built above.
set ring_root   [[$block findBTerm clk_ring] getNet]
set ring_gate   [$db findMaster ICGx4_ASAP7_75t_L]
set ring_buffer [$db findMaster BUFx8_ASAP7_75t_L]

set ring_leaves 0
set ring_registers {}
foreach iterm [net_loads $ring_root] {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    set gate_leaves [split_points [iterm_points [net_loads [gate_output $inst]]] $leaf_count_limit $leaf_extent]
    $inst swapMaster $ring_gate
    set index 0
    foreach leaf $gate_leaves {
      if {$index == 0} {
        set owner $inst
      } else {
        set owner [clone_gate $inst [$inst getName]_clone_$index [lmap point $leaf {lindex $point 2}]]
      }
      place_at $owner [points_centre $leaf]
      incr index
      incr ring_leaves
    }
  } elseif {[[$inst getMaster] isSequential]} {
    lappend ring_registers $iterm
  } else {
    utl::error FLW 1072 "[$inst getName] ([[$inst getMaster] getName]) hangs on clk_ring"
  }
}
set register_leaves {}
if {[llength $ring_registers] > 0} {
  set register_leaves [split_points [iterm_points $ring_registers] $leaf_count_limit $leaf_extent]
}
set number 0
foreach leaf $register_leaves {
  set buffer [new_buffer $ring_buffer clk_ring_leaf_$number $ring_root [lmap point $leaf {lindex $point 2}]]
  place_at $buffer [points_centre $leaf]
  incr number
  incr ring_leaves
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [$ring_root getName]]]
utl::info FLW 1071 "clk_ring: $ring_leaves leaves, the builder makes their trunk"
global_connect
