# ============================================================================
# cts_post.tcl    Bank offsets, chain order, port buffers and repair
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

source flow/clock_trace.tcl

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [expr {[llength $arrivals] ? [mean_of $arrivals] : 0.0}]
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
# Early leaves
# ----------------------------------------------------------------------------

source flow/clock_balance.tcl

# ----------------------------------------------------------------------------
# Bank offsets
# ----------------------------------------------------------------------------

# The bank pair buffers hang below their group gates (flow/cts_pre.tcl). The west group must be 50 ps
# ahead of the register mean, for the banks' input hold, and the east group 40 ps behind it, because its
# write data comes from the far line buffers (run 05 missed setup there by 178 ps with the east banks
# early). A pair that is earlier than its offset gets a chain of BUFx4f between its tap and its buffer, as
# long as the measured offset needs, so that the delay stops with the group gate, and three rounds correct
# the chain by the measured stage delay. A later pair stays as it is: the west copies stand at the core's
# edge beside the banks' clock pins, up to 96 um from the spine, and a larger buffer or gate there gained
# under 2 ps.
set delay_master        [$db findMaster BUFx4f_ASAP7_75t_L]
set offset_tolerance_ps 10.0
set stage_ps            20.0

proc bank_offset {pair} {
  return [expr {$pair >= 4 ? 40.0 : -50.0}]
}

set register_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == CLK"]

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clk_bank_pair_(\d+)$} [$inst getName] -> pair]} {
    dict set pairs $pair [list $inst [[$inst findITerm A] getNet] {}]
  }
}

for {set round 0} {$round < 4} {incr round} {
  set register_mean [mean_arrival $register_clocks]
  set changed 0
  dict for {pair entry} $pairs {
    lassign $entry buffer tap chain
    set banks {}
    foreach iterm [net_loads [[$buffer findITerm Y] getNet]] {
      lappend banks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set offset [expr {[mean_arrival $banks] - $register_mean}]
    utl::info FLW 957 [format "round %d, %s: banks %+.1f ps from the register mean %.1f ps, %d chain stages" \
      $round [$buffer getName] $offset $register_mean [llength $chain]]
    set error [expr {[bank_offset $pair] - $offset}]
    if {$round == 3 || abs($error) < $offset_tolerance_ps} {
      continue
    }

    set stages [expr {max(0, [llength $chain] + round($error / $stage_ps))}]
    if {$stages == [llength $chain]} {
      continue
    }

    foreach stage $chain {
      set net [[$stage findITerm Y] getNet]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
    }
    set chain {}
    set input $tap
    for {set index 0} {$index < $stages} {incr index} {
      set stage [odb::dbInst_create $block $delay_master clk_bank_pair_${pair}_delay_$index]
      set net   [odb::dbNet_create $block clk_bank_pair_${pair}_delay_${index}_clk]
      $net setSigType CLOCK
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $net
      place_at $stage [centre [$buffer findITerm A]]
      lappend chain $stage
      set input $net
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $input
    dict set pairs $pair [list $buffer $tap $chain]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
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

# The repair would swap the tree's buffers to faster cells on the worst paths, which undoes the balance,
# so they are held until it ends. The gates stay free, since their enable nets need buffers.
set held {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# The clones joined their originals' test enable nets, which then missed the slew limit at up to 0.97 ns
# (run 05), so the nets are repaired before timing.
repair_design

# Setup repair is bounded to the worst tenth of the endpoints and 300 iterations, because an unbounded
# repair did not converge on run 04's tree.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 10 -max_iterations 300

# Hold is repaired at both corners with the flow's margin, after the chains follow the tree
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations

foreach inst $held {
  $inst setDoNotTouch 0
}

detailed_placement
global_connect
utl::info FLW 954 "Placement violations after the tree's repair [check_placement -verbose]."
estimate_parasitics -placement
report_metrics 4 "cts repair" true false

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

# Late rise arrivals at the slow corner with placement parasitics, by gate level
proc spread {values} {
  set sorted [lsort -real $values]
  return [format "%.1f / %.1f / %.1f ps" [lindex $sorted 0] [mean_of $sorted] [lindex $sorted end]]
}

set unit_times  {}
set entry_times {}
set leaf_times  {}
set registers   {}
foreach unit [unit_gates $block] {
  set unit_clock [iterm_arrival [$unit findITerm CLK]]
  if {$unit_clock eq ""} {
    utl::error FLW 1079 "[$unit getName] has no clock arrival"
  }
  lappend unit_times $unit_clock
  foreach entry [entry_gates $unit] {
    set entry_clock [iterm_arrival [$entry findITerm CLK]]
    lappend entry_times [expr {$entry_clock - $unit_clock}]
    foreach iterm [gate_sinks $entry] {
      set arrival [iterm_arrival $iterm]
      if {$arrival eq ""} {
        utl::error FLW 1080 "[[$iterm getInst] getName] has no clock arrival"
      }
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend leaf_times [expr {$arrival - $entry_clock}]
        lappend registers $arrival
      }
    }
  }
}
utl::info FLW 1073 "clk_core registers (min / mean / max): [spread $registers], [llength $registers] pins"
utl::info FLW 1074 "pin to unit gate [spread $unit_times], unit gate to entry gate [spread $entry_times], entry gate to register [spread $leaf_times]"
set ring_times [lmap pin [get_pins -of_objects [all_registers -clock clk_ring] -filter "name == CLK"] {
  get_property $pin arrival_max_rise
}]
utl::info FLW 1075 "clk_ring registers (min / mean / max): [spread $ring_times], [llength $ring_times] pins"

# Clock cells and capacitance that run in idle: the trunk from the port to the unit gates, and the
# always-open cells with everything below them
proc idle_load {nets through_gates} {
  set cells    0
  set pin_cap  0.0
  set wire_cap 0.0
  set pending  $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sta_net  [get_nets [$net getName]]
    set pin_cap  [expr {$pin_cap + [$sta_net pin_capacitance [sta::cmd_scene] max]}]
    set wire_cap [expr {$wire_cap + [$sta_net wire_capacitance [sta::cmd_scene] max]}]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr cells
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [is_gate $inst]} {
        incr cells
        lappend pending [gate_output $inst]
      }
    }
  }
  return [format "%d cells, %.1f fF of pins, %.1f fF of wire" $cells [expr {$pin_cap * 1e15}] [expr {$wire_cap * 1e15}]]
}

set open_nets {}
foreach unit [unit_gates $block] {
  if {[always_open $unit]} {
    lappend open_nets [gate_output $unit]
  }
}
utl::info FLW 1076 "trunk to [llength $unit_times] unit gates: [idle_load [list [[$block findBTerm clk_core] getNet]] 0]"
utl::info FLW 1077 "always-open group below [llength $open_nets] cells: [idle_load $open_nets 1]"
utl::info FLW 1078 "$::balance_delays balance delays"
