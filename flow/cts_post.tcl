# ============================================================================
# cts_post.tcl    Bank clocks, chain order, port buffers and repair
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source flow/clock_trace.tcl

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which exists only now. The flow has
# unset SDC_FILE by this stage, so the mode's constraints come under a name of the project's own.
set ::clock_tree_built 1
source $::env(RSM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gate-level balance
# ----------------------------------------------------------------------------

source flow/clock_balance.tcl

# ----------------------------------------------------------------------------
# Gate-level nets
# ----------------------------------------------------------------------------

# The nets that feed the clock gates, the gate-level buffers and the tree's own buffers are the taps that
# a bank can join. Each is tagged with the clock port above it, so that a bank joins its own clock.
set taps [dict create]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {([string match ICG* $master] && $pin eq "CLK") || ([string match clk_level_* [$inst getName]] && $pin eq "A")
        || ([string match clkbuf_* [$inst getName]] && $pin eq "A")} {
      set port [clock_port $iterm 0]
      if {$port ne ""} {
        dict lappend taps $port [list $iterm [centre $iterm]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------

# Each facing pair of banks gets a BUFx16f in its channel, since the two clock pins load it with 50 fF.
# Its tap is the one whose arrival, after the buffer and the wire, puts the west group's banks 50 ps ahead
# of the register mean, which meets their 50 ps input hold without delay cells, and the east group's 40 ps
# after it, because their write data comes from the far line buffers (pass 2 missed setup there by up to
# 200 ps at global route). The buffer's delay is first estimated, then measured, and the tap chosen again
# with the measured figure.
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]

# Pairs 0 to 3 form the west group, 4 to 7 the east group
proc bank_offset {pair} {
  return [expr {$pair >= 4 ? 40.0 : -50.0}]
}
set tap_reach_um   60.0
set wire_ps_per_um 0.4

set pairs [dict create]
foreach entry $::bank_clock_pins {
  lassign $entry name port
  if {![regexp {u_bank_(\d+)\.} $name -> index]} {
    utl::error FLW 956 "bank $name has no index"
  }
  # Banks i and i + 2 face each other across a channel when i / 2 is even (flow/macros.tcl)
  set pair [expr {$index % 2 + 2 * ($index / 4)}]
  dict lappend pairs $pair [list $name $port]
}

set register_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set register_mean   [mean_arrival $register_clocks]

# Buffers in their channels
set buffers [dict create]
set here    [dict create]
dict for {pair members} $pairs {
  set buffer [odb::dbInst_create $block $buffer_master clk_bank_pair_$pair]
  set net    [odb::dbNet_create $block clk_bank_pair_${pair}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member name port
    set iterm [[$block findInst $name] findITerm clk]
    $iterm connect $net
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set here $pair [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  $buffer setLocation {*}[dict get $here $pair]
  $buffer setPlacementStatus PLACED
  dict set buffers $pair [list $buffer $port 35.0]
}

for {set round 0} {$round < 3} {incr round} {
  dict for {pair entry} $buffers {
    lassign $entry buffer port buffer_ps
    set best ""
    set best_cost inf
    foreach tap [dict get $taps $port] {
      lassign $tap iterm location
      set tap_distance [distance $location [dict get $here $pair]]
      if {$tap_distance > $tap_reach_um * $dbu} {
        continue
      }
      set arrival [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$arrival eq ""} {
        continue
      }
      set expected [expr {$arrival + $buffer_ps + $wire_ps_per_um * $tap_distance / $dbu}]
      set cost [expr {abs($expected - ($register_mean + [bank_offset $pair]))}]
      if {$cost < $best_cost} {
        set best $iterm
        set best_cost $cost
        set best_wire [expr {$wire_ps_per_um * $tap_distance / $dbu}]
      }
    }
    if {$best eq ""} {
      utl::error FLW 964 "no tap within $tap_reach_um um of bank pair $pair"
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne [$best getNet]} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [$best getNet]
    }
    dict set buffers $pair [list $buffer $port $buffer_ps $best $best_wire]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Measured buffer delay: bank arrival less the tap's arrival and the wire estimate
  set worst 0.0
  dict for {pair entry} $buffers {
    lassign $entry buffer port buffer_ps tap wire
    set banks {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        lappend banks [get_pins [[$iterm getInst] getName]/clk]
      }
    }
    set bank_arrival [mean_arrival $banks]
    set tap_arrival  [pin_arrival [[$tap getInst] getName]/[[$tap getMTerm] getName]]
    set lead [expr {$register_mean - $bank_arrival}]
    utl::info FLW 957 [format "round %d, %s: banks %.1f ps ahead of the register mean %.1f ps" \
      $round [$buffer getName] $lead $register_mean]
    set worst [expr {max($worst, abs($lead + [bank_offset $pair]))}]
    dict set buffers $pair [list $buffer $port [expr {$bank_arrival - $tap_arrival - $wire}]]
  }
  if {$worst < 15.0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Chains by clock branch
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so neighbours on a chain can sit on
# branches far apart. Within each chain the flops are now grouped by the cell that drives their clock, the
# groups kept in the order of their first member, so that most shift paths stay inside one leaf. The first
# and last flops stay where they are, and a synchronizer's first stage keeps its second stage after it.
# The next flop of a chain is the one whose scan input hangs on a flop's output net, or on a buffer that
# repair put on that net
proc next_on_chain {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_of {block index} {
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set next [next_on_chain $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

set moved 0
for {set index 0} {$index < 16} {incr index} {
  set flops [chain_of $block $index]
  if {[llength $flops] < 3} {
    utl::error FLW 958 "scan chain $index has [llength $flops] flops"
  }
  set first [lindex $flops 0]
  set last  [lindex $flops end]

  set units {}
  set inner [lrange $flops 1 end-1]
  for {set position 0} {$position < [llength $inner]} {incr position} {
    set flop [lindex $inner $position]
    set unit [list $flop]
    if {[regexp {(^|\.)u_\w*(sync|reset)\.stage1} [$flop getName]] && $position + 1 < [llength $inner]} {
      incr position
      lappend unit [lindex $inner $position]
    }
    lappend units $unit
  }

  set order  {}
  set groups [dict create]
  foreach unit $units {
    set leaf [leaf_of [lindex $unit 0]]
    if {![dict exists $groups $leaf]} {
      lappend order $leaf
    }
    dict lappend groups $leaf $unit
  }
  set sequence [list $first]
  foreach leaf $order {
    foreach unit [dict get $groups $leaf] {
      lappend sequence {*}$unit
    }
  }
  lappend sequence $last

  for {set position 1} {$position < [llength $sequence]} {incr position} {
    set flop     [lindex $sequence $position]
    set previous [lindex $sequence [expr {$position - 1}]]
    set input    [$flop findITerm SI]
    set source   [[$previous findITerm QN] getNet]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr moved
    }
  }
}
utl::info FLW 959 "$moved scan inputs moved to keep chains within clock branches"

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# buffer_ports left the scan ports alone, because scan_en and test_mode are under case analysis and the
# chains did not exist when it ran. A scan port that meets anything but a buffer gets one at its pin.
set port_master [$db findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)$} $name]} {
    continue
  }
  set net  [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  set label  port_buffer_[string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_master $label]
  set inner  [odb::dbNet_create $block ${label}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 961 "$buffered scan ports buffered"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The clones joined their originals' test enable nets, which then missed the slew limit at up to 0.97 ns
# (run 05), so the nets are repaired before timing.
repair_design

# Setup repair is bounded to the worst tenth of the endpoints and 300 iterations, because an unbounded
# repair did not converge on run 04's tree.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 10 -max_iterations 300

# Hold is repaired at both corners with the flow's margin, after the chains follow the tree
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations

detailed_placement
global_connect
utl::info FLW 954 "Placement violations after the tree's repair [check_placement -verbose]."
estimate_parasitics -placement
report_metrics 4 "cts repair" true false
