# ============================================================================
# eco.tcl    Spare-cell patch of the respin on the routed base
# ============================================================================

read_db $::env(ECO_BASE_ODB)

set block [ord::get_db_block]

# ECO_PARTS can name one part alone (merge, flags or hold) while a part is brought up on a new base
set parts [expr {[info exists ::env(ECO_PARTS)] ? $::env(ECO_PARTS) : "merge flags hold"}]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Names are matched as in the RTL, without the escapes that the database keeps before brackets
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1001 "[llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1002 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 1003 "net [$net getName] has no driving cell"
}

# A net driven by a port has no driving cell
proc from_port {net} {
  while {1} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return 1
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [lindex [inputs_of [$source getInst]] 0]
  }
}

proc cell_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Timing repair can size an inverter up to a clock inverter (CKINVDC), which still counts as one
proc is_inverter {iterm} {
  return [regexp {^(INV|CKINV)} [cell_of $iterm]]
}

proc is_repeater {iterm} {
  return [expr {[regexp {^(BUF|HB)} [cell_of $iterm]] || [is_inverter $iterm]}]
}

proc is_inverting {inst} {
  return [regexp {^(INV|CKINV|NAND|NOR|AOI|OAI|XNOR)} [[$inst getMaster] getName]]
}

proc driver_of_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc inputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Back through buffers and inverters to the first logic gate, with the inversions on the way
proc logic_root {net} {
  set parity 0
  set iterm [driver $net]
  while {[is_repeater $iterm]} {
    if {[is_inverter $iterm]} {
      set parity [expr {1 - $parity}]
    }
    set net   [lindex [inputs_of [$iterm getInst]] 0]
    set iterm [driver $net]
  }
  return [list $net $iterm $parity]
}

# The net with every buffer and inverter below it, each with its inversion
proc repeater_tree {net} {
  set tree [list [list $net 0]]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] current parity
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_repeater $iterm]} {
        set output [[$iterm getInst] findITerm Y]
        set flip   [expr {[is_inverter $iterm] ? 1 - $parity : $parity}]
        lappend tree [list [$output getNet] $flip]
      }
    }
  }
  return $tree
}

# The first buffered copy of a net, or the net itself where none exists. Loads that can wait a buffer
# delay go there, so that a weak logic driver of a late net keeps its base load.
proc buffered_copy {net} {
  foreach entry [lrange [repeater_tree $net] 1 end] {
    lassign $entry copy parity
    if {$parity == 0 && [regexp {^BUF} [cell_of [driver $copy]]]} {
      return $copy
    }
  }
  return $net
}

proc same_signal {net other} {
  lassign [logic_root $net] root parity
  lassign [logic_root $other] other_root other_parity
  return [expr {$root eq $other_root && $parity == $other_parity}]
}

# Register and clock-gate pins reached from a net through logic
proc endpoints {net} {
  set reached {}
  set seen    [dict create]
  set queue   [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|fake)} $master]} {
        lappend reached [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
  }
  return $reached
}

# Nets within a few cells before a net, buffers counted and ports left out
proc fanin {net depth} {
  set nets [list $net]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $front {
      set iterm [driver $current]
      set inst  [$iterm getInst]
      if {[regexp {^(SDF|DFF|TIE|fake)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [inputs_of $inst] {
        if {[lsearch -exact $nets $input] < 0 && ![from_port $input]} {
          lappend nets $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $nets
}

# The first clock gate above a register, through clock buffers
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return ""
    }
    if {[string match ICG* [cell_of $source]]} {
      return [$source getInst]
    }
    if {![regexp {^(BUF|HB)} [cell_of $source]]} {
      return ""
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst other} {
  set box       [$inst getBBox]
  set other_box [$other getBBox]
  return [expr {abs(([$box xMin] + [$box xMax] - [$other_box xMin] - [$other_box xMax]) / 2)
              + abs(([$box yMin] + [$box yMax] - [$other_box yMin] - [$other_box yMax]) / 2)}]
}

# ----------------------------------------------------------------------------
# Base synthesis netlist
# ----------------------------------------------------------------------------

# Cells of the base's synthesized netlist by output net, and the loads of every net, names without escapes
proc read_synthesis {path} {
  set drivers [dict create]
  set loads   [dict create]
  set channel [open $path]
  set name    ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^  (\S+) (\S+)\s+\($} $line -> master instance]} {
      set name [string map {\\ {}} $instance]
      set pins [dict create]
    } elseif {$name ne "" && [regexp {^    \.(\w+)\(([^{}]*)\),?$} $line -> pin net]} {
      dict set pins $pin [string trim [string map {\\ {}} $net]]
    } elseif {$name ne "" && $line eq "  );"} {
      dict for {pin net} $pins {
        if {$pin in {Y QN}} {
          dict set drivers $net [list $name $master $pins]
        } else {
          dict lappend loads $net [list $name $pin]
        }
      }
      set name ""
    }
  }
  close $channel
  return [list $drivers $loads]
}

# Database instance of a synthesized cell, whose brackets the database escapes
proc synthesis_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare gate is free while its output drives nothing, and a spare flop while its data input is tied
proc spare_is_free {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [string match spare_*_low [[pin_net $inst D] getName]]
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output eq "NULL" || [llength [$output getITerms]] == 1}]
}

# Spare flops of the respin run on the clock of the core reset synchroniser, which is never gated. The
# tree step clones that clock's always-open cell and names each clone after it.
proc free_clock_cell {inst} {
  set gate [clock_gate_of $inst]
  if {$gate eq ""} {
    return ""
  }
  return [regsub {_clone_\d+$} [plain_name $gate] {}]
}

# The anchor is a cell or a point
proc take_spare {role anchor} {
  if {[llength $anchor] == 2} {
    lassign $anchor x y
  } else {
    set box [$anchor getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best   ""
  set reach  0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_\\d+_${role}_\\d+\$" [$inst getName]]} {
      continue
    }
    if {[dict exists $::taken [$inst getName]] || ![spare_is_free $inst]} {
      continue
    }
    if {[string match flop* $role] && [free_clock_cell $inst] ne $::free_clock} {
      continue
    }
    set spare_box [$inst getBBox]
    set distance  [expr {abs([$spare_box xMin] - $x) + abs([$spare_box yMin] - $y)}]
    if {$best eq "" || $distance < $reach} {
      set best  $inst
      set reach $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1004 "no free spare $role is left"
  }
  dict set ::taken [$best getName] 1
  $best setDoNotTouch 0
  return $best
}

set taken     [dict create]
set touched   [dict create]
set new_loads {}
set serial    0

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
  if {[$iterm isInputSignal]} {
    lappend ::new_loads $iterm
  }
}

proc fresh_net {} {
  incr ::serial
  return [odb::dbNet_create [ord::get_db_block] eco_net_$::serial]
}

# A spare gate on its own output net, inputs given as pin net pairs. Inputs left out stay tied low.
proc spare_gate {role anchor args} {
  set inst [take_spare $role $anchor]
  foreach {pin net} $args {
    attach $inst $pin $net
  }
  set output [fresh_net]
  attach $inst Y $output
  return $output
}

# The driver of net moves to a new net, and net keeps every load
proc split_driver {net} {
  set iterm [driver $net]
  set inst  [$iterm getInst]
  set pin   [[$iterm getMTerm] getName]
  set moved [fresh_net]
  attach $inst $pin $moved
  return $moved
}

# ----------------------------------------------------------------------------
# Router set-up
# ----------------------------------------------------------------------------

# ECO_SKIP_ROUTE = 1 leaves the edits unrouted, to prove them without the router
set skip_route [expr {[info exists ::env(ECO_SKIP_ROUTE)] && $::env(ECO_SKIP_ROUTE)}]

# Same layers and margins as the base's global route
if {!$skip_route} {
  set_routing_layers -signal M2-M7 -clock M2-M7
  source flow/global_route_pre.tcl
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Common nets
# ----------------------------------------------------------------------------

# Core reset tree behind the synchroniser's last stage, its nets split by polarity
set stage2      [find_inst {u_core_reset.stage2*}]
set reset_mux   ""
foreach iterm [[pin_net $stage2 QN] getITerms] {
  if {[$iterm isInputSignal] && ![is_repeater $iterm]} {
    set reset_mux [$iterm getInst]
  }
}
if {$reset_mux eq ""} {
  utl::error FLW 1005 "the core reset multiplexer is not found behind u_core_reset.stage2"
}
set reset_parity [expr {[is_inverting $reset_mux] ? 0 : 1}]
set core_reset_nets   {}
set core_running_nets {}
foreach entry [repeater_tree [pin_net $reset_mux Y]] {
  lassign $entry net parity
  if {[expr {($parity + $reset_parity) % 2}] == 0} {
    lappend core_reset_nets $net
  } else {
    lappend core_running_nets $net
  }
}
if {[llength $core_running_nets] == 0} {
  utl::error FLW 1006 "no net of the core reset tree has the active-low polarity"
}
utl::info FLW 1010 "core reset behind [$reset_mux getName], [llength $core_reset_nets] nets active high and\
  [llength $core_running_nets] active low"

set free_clock [free_clock_cell [find_inst {u_core_reset.stage1*}]]
if {$free_clock eq ""} {
  utl::error FLW 1007 "u_core_reset.stage1 has no clock gate above it"
}
utl::info FLW 1008 "spare flops clocked below $free_clock or its clones"

# The reset net with a pin nearest to a cell, so that a spare gate far from the register block adds no
# long branch to the reset tree
proc core_reset_near {anchor {polarity high}} {
  set box   [$anchor getBBox]
  set best  ""
  set reach 0
  foreach net [expr {$polarity eq "high" ? $::core_reset_nets : $::core_running_nets}] {
    foreach iterm [$net getITerms] {
      set pin_box  [[$iterm getInst] getBBox]
      set distance [expr {abs([$pin_box xMin] - [$box xMin]) + abs([$pin_box yMin] - [$box yMin])}]
      if {$best eq "" || $distance < $reach} {
        set best  $net
        set reach $distance
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Tie rule in the merge
# ----------------------------------------------------------------------------

# Input pins on a net and on the buffers below it, inverters counted as loads
proc buffer_loads {net} {
  set loads {}
  set nets  [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|HB)} [cell_of $iterm]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Register and clock-gate pins reached from a load's cell, names as in the RTL
proc reached_from {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF|ICG|fake)} [cell_of $iterm]]} {
    return [list [plain_name $inst]/[[$iterm getMTerm] getName]]
  }
  set output [driver_of_gate $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return {}
  }
  return [lmap pin [endpoints [$output getNet]] {string map {\\ {}} $pin}]
}

# Registers within a few cells before a net, names as in the RTL
proc registers_before {net depth} {
  set found {}
  foreach input [fanin $net $depth] {
    set iterm [driver $input]
    if {[regexp {^(SDF|DFF)} [cell_of $iterm]]} {
      lappend found [plain_name [$iterm getInst]]
    }
  }
  return [lsort -unique $found]
}

# A key comparison reads the heads of both lines and no other register
proc reads_heads_alone {net} {
  set lines [dict create]
  foreach name [registers_before $net 8] {
    if {![regexp {^u_ingress_([ab])\.hdr\[} $name -> line]} {
      return 0
    }
    dict set lines $line 1
  }
  return [expr {[dict size $lines] == 2}]
}

# An issue term is an input of the OR that makes the issue valid flop's next state
proc is_issue_term {net} {
  foreach term $::issue_terms {
    if {[same_signal $net $term]} {
      return 1
    }
  }
  return 0
}

if {[lsearch $parts merge] >= 0} {
  # The line bit of the merge register takes the inverted winner from a NAND2 through inverters and buffers.
  # One input is line B's issue term. The other is B's pick, an AO21 whose single input is B's select, the
  # inverted OR2 of B's turn and the key equality of the two heads, so that B never wins a tie.
  set line_flop  [find_inst {u_merge.issue\[4\]$*}]
  set valid_flop [find_inst {u_merge.issue_valid$*}]
  lassign [logic_root [pin_net $line_flop D]] winner_net root_iterm winner_parity
  set root_gate [$root_iterm getInst]
  if {![string match NAND2* [[$root_gate getMaster] getName]] || $winner_parity != 1} {
    utl::error FLW 1011 "the winner's gate [$root_gate getName] is not a NAND2 that drives the inverted winner"
  }

  set select_gate ""
  foreach pin {A B} other {B A} {
    lassign [logic_root [pin_net $root_gate $pin]] net iterm parity
    if {$parity != 0 || ![string match AO21* [cell_of $iterm]]} {
      continue
    }
    lassign [logic_root [pin_net [$iterm getInst] B]] select_net select_iterm select_parity
    if {$select_parity != 1 || ![string match OR2* [cell_of $select_iterm]]} {
      continue
    }
    foreach input [inputs_of [$select_iterm getInst]] {
      lassign [logic_root $input] key_net key_driver key_parity
      if {$key_parity == 0 && [reads_heads_alone $key_net]} {
        set select_gate [$select_iterm getInst]
        set key_root    $key_net
        set key_iterm   $key_driver
        set issue_b     [pin_net $root_gate $other]
      }
    }
  }
  if {$select_gate eq ""} {
    utl::error FLW 1012 "no input of [$root_gate getName] is an AO21 of B's select, an inverted OR2 of B's turn and a key equality of the two heads"
  }

  # The issue valid flop's next state is an OA21 of the issue terms and the running core, and line B's term
  # is one of them
  lassign [logic_root [pin_net $valid_flop D]] valid_root valid_iterm valid_parity
  set valid_gate [$valid_iterm getInst]
  if {$valid_parity != 0 || ![string match OA21* [cell_of $valid_iterm]]
      || [lsearch -exact $core_running_nets [pin_net $valid_gate B]] < 0} {
    utl::error FLW 1012 "the issue valid flop's next state [$valid_root getName] is not an OA21 of the issue terms outside reset"
  }
  set issue_terms [list [pin_net $valid_gate A1] [pin_net $valid_gate A2]]
  if {![is_issue_term $issue_b]} {
    utl::error FLW 1012 "[$issue_b getName], line B's issue term at [$root_gate getName], does not reach the issue valid flop"
  }

  # The key equality is an AND or NOR gate
  if {![regexp {^(AND|NOR)} [cell_of $key_iterm]]} {
    utl::error FLW 1013 "[$key_root getName], the key equality, does not come from an AND or NOR gate"
  }

  # The select reaches the winner's state through B's picks alone, each an AO21 with the select as its single
  # input or an AND2 of the select and B's issue term. A pick is low on every tie and high with the select
  # while B issues.
  set winner_state {^u_merge\.(issue|issue_first|issue_sync|issue_sync_gap|sync_recent|resync)(\[\d+\])?\$}
  set picks {}
  foreach entry [repeater_tree [pin_net $select_gate Y]] {
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_repeater $iterm]
          || [llength [lsearch -all -regexp [reached_from $iterm] $winner_state]] == 0} {
        continue
      }
      set gate  [$iterm getInst]
      set other [lsearch -inline -not -exact [inputs_of $gate] $net]
      if {$parity == 1 && (([string match AO21* [cell_of $iterm]] && [[$iterm getMTerm] getName] eq "B")
                           || ([string match AND2* [cell_of $iterm]] && [same_signal $other $issue_b]))} {
        lappend picks $gate
      } else {
        utl::error FLW 1015 "the select reaches the winner's state through [$gate getName]"
      }
    }
  }

  # The tie reads the key equality and every issue term. No other load of the key equality may reach the
  # winner's state, a duplicate count or a drop.
  set tie_state {^u_(ingress_[ab]\.merge_drop|merge\.(issue|issue_first|issue_sync|issue_sync_gap|sync_recent|resync|fragment_duplicate))(\[\d+\])?\$}
  set tie_gates {}
  foreach iterm [buffer_loads $key_root] {
    set gate [$iterm getInst]
    if {$gate eq $select_gate} {
      continue
    }
    set others [lsearch -all -inline -not -exact [inputs_of $gate] [$iterm getNet]]
    set issues [lmap net $others {is_issue_term $net}]
    if {![is_inverter $iterm] && [llength $others] == [llength $issue_terms] && [lsearch -exact $issues 0] < 0} {
      lappend tie_gates $gate
    } elseif {[llength [lsearch -all -regexp [reached_from $iterm] $tie_state]] > 0} {
      utl::error FLW 1017 "[$gate getName] reads the key equality outside the select and the tie"
    }
  }
  if {[llength $tie_gates] != 1} {
    utl::error FLW 1017 "[llength $tie_gates] tie gates found on the key equality, one expected"
  }
  set tie_gate [lindex $tie_gates 0]
  set tie      [pin_net $tie_gate Y]

  # The tie reaches line B's duplicate count and drop through an AOI21, the inverted OR of the tie and B's
  # duplicate term, which also feeds B's wait timer. Its other loads are line B's take and the head state
  # loaded on it, which stay as in the base, because B takes its head on every tie.
  set tie_loss_b   {^u_(ingress_b\.merge_drop|merge\.fragment_duplicate\[1\])\$}
  set line_b_state {^u_(ingress_b\.|merge\.(wait_count\[([89]|1[0-5])\]|wait_expired\[1\]|head_late\[1\]|head_earlier\[[01]\]))}
  set duplicate_ors {}
  foreach iterm [buffer_loads $tie] {
    set reached [reached_from $iterm]
    if {[lsearch -regexp $reached {^u_merge\.fragment_duplicate\[1\]\$}] >= 0} {
      lappend duplicate_ors $iterm
    } elseif {[llength [lsearch -all -not -regexp $reached $line_b_state]] > 0} {
      utl::error FLW 1017 "[[$iterm getInst] getName] reads the tie [$tie_gate getName] outside line B's take and duplicate count"
    }
  }
  if {[llength $duplicate_ors] != 1 || ![string match AOI21* [cell_of [lindex $duplicate_ors 0]]]
      || [[[lindex $duplicate_ors 0] getMTerm] getName] ne "B"} {
    utl::error FLW 1017 "the tie [$tie_gate getName] does not reach line B's duplicate count through one AOI21"
  }
  set duplicate_or   [[lindex $duplicate_ors 0] getInst]
  set duplicate_term [list [pin_net $duplicate_or A1] [pin_net $duplicate_or A2]]

  # The loads of the AOI21 that reach line B's duplicate count and drop alone take the tie that B loses
  set loss_loads {}
  foreach iterm [buffer_loads [pin_net $duplicate_or Y]] {
    set reached [reached_from $iterm]
    set losses  [llength [lsearch -all -regexp $reached $tie_loss_b]]
    if {$losses > 0 && $losses == [llength $reached]} {
      lappend loss_loads $iterm
    } elseif {$losses > 0 || [llength [lsearch -all -not -regexp $reached $line_b_state]] > 0} {
      utl::error FLW 1017 "[[$iterm getInst] getName] reads line B's duplicate term for a drop and for other state"
    }
  }
  if {[llength $loss_loads] == 0} {
    utl::error FLW 1017 "no load of [$duplicate_or getName] reaches line B's duplicate count and drop alone"
  }

  utl::info FLW 1014 "winner gate [$root_gate getName], select [$select_gate getName], key equality\
    [$key_root getName], tie [$tie_gate getName], duplicate term of line B [$duplicate_or getName]"

  # The winner and the picks also feed both lines' takes and the head state loaded on them, which stay as in
  # the base, because both lines take their heads on every tie. Every repeater or gate below the winner or a
  # pick that reaches the merge register and the sync state alone takes it with the tie rule. The winner's
  # gate itself keeps the base pick.
  set line_a_state  {^u_(ingress_a\.|merge\.(wait_count\[[0-7]\]|wait_expired\[0\]|head_late\[0\]|head_earlier\[[01]\]))}
  set winner_loads  [dict create]
  foreach source [concat [list $root_gate] $picks] {
    set loads {}
    set tree  [list [list [pin_net $source Y] [expr {$source eq $root_gate ? $winner_parity : 0}]]]
    for {set index 0} {$index < [llength $tree]} {incr index} {
      lassign [lindex $tree $index] net parity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $root_gate} {
          continue
        }
        set reached [reached_from $iterm]
        set state   [llength [lsearch -all -regexp $reached $winner_state]]
        if {$state == 0} {
          if {[llength [lsearch -all -not -regexp $reached "($line_a_state)|($line_b_state)"]] > 0} {
            utl::error FLW 1015 "[$source getName] reaches [[$iterm getInst] getName] outside the merge register, the sync state and the takes"
          }
        } elseif {$state == [llength $reached]} {
          lappend loads [list $iterm $parity]
        } elseif {[is_repeater $iterm]} {
          lappend tree [list [pin_net [$iterm getInst] Y] [expr {[is_inverter $iterm] ? 1 - $parity : $parity}]]
        } else {
          utl::error FLW 1016 "[[$iterm getInst] getName] reads [$source getName] for the merge register and for a take"
        }
      }
    }
    if {[llength $loads] == 0} {
      utl::error FLW 1016 "no load of [$source getName] reaches the merge register alone"
    }
    dict set winner_loads $source $loads
  }

  # Last winner, a spare flop that keeps its scan connection
  set winner_flop   [take_spare flop0 $root_gate]
  set last_winner_n [pin_net $winner_flop QN]
  set last_winner   [spare_gate inv0 $root_gate A $last_winner_n]

  # A tie goes to the line issued last. The base winner and every pick are low on every tie, so each becomes
  # its base value or the last winner on a tie.
  set winner       [spare_gate inv0 $root_gate A $winner_net]
  set winner_new_n [spare_gate aoi0 $root_gate A1 $winner A2 $winner B1 $tie B2 $last_winner]
  set winner_new   ""
  if {[llength [lsearch -all -index 1 [dict get $winner_loads $root_gate] 0]] > 0} {
    set winner_new [spare_gate inv0 $root_gate A $winner_new_n]
  }
  set new_nets [dict create $root_gate [list $winner_new $winner_new_n]]
  foreach pick $picks {
    set pick_new   [spare_gate mux0 $pick A1 [pin_net $pick Y] A2 [pin_net $pick Y] B1 $tie B2 $last_winner]
    set pick_new_n ""
    if {[llength [lsearch -all -index 1 [dict get $winner_loads $pick] 1]] > 0} {
      set pick_new_n [spare_gate inv0 $pick A $pick_new]
    }
    dict set new_nets $pick [list $pick_new $pick_new_n]
  }
  dict for {source loads} $winner_loads {
    lassign [dict get $new_nets $source] source_new source_new_n
    foreach entry $loads {
      lassign $entry iterm parity
      attach [$iterm getInst] [[$iterm getMTerm] getName] [expr {$parity ? $source_new_n : $source_new}]
      utl::info FLW 1019 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes\
        [expr {$source eq $root_gate ? "the winner" : "the pick [$source getName]"}] with the tie\
        rule[expr {$parity ? ", inverted" : ""}]"
    }
  }

  # Line B loses a tie only when A won last. One spare gate rebuilds the AOI21 with that tie.
  set tie_lost_b [spare_gate aoi0 $duplicate_or A1 [lindex $duplicate_term 0] A2 [lindex $duplicate_term 1] \
                    B1 $tie B2 $last_winner_n]
  foreach iterm $loss_loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $tie_lost_b
  }

  # Line A loses a tie when B won last, and then counts a duplicate and drops the fragment, outside reset
  set merge_running [core_reset_near $root_gate low]
  set last_running  [spare_gate mux0 $root_gate A1 $last_winner A2 $merge_running]
  foreach pattern {{u_merge.fragment_duplicate\[0\]$*} {u_ingress_a.merge_drop$*}} {
    set flop [find_inst $pattern]
    set data [pin_net $flop D]
    attach $flop D [spare_gate mux0 $flop A1 $data A2 $data B1 $tie B2 $last_running]
  }

  # Last winner follows the new winner of every issue and holds otherwise, outside reset. The winner is low
  # without an issue, and the issue valid flop's next state is the issue outside reset.
  if {[llength $core_reset_nets] > 0} {
    set merge_reset [core_reset_near $root_gate]
  } else {
    set merge_reset [spare_gate inv0 $root_gate A $merge_running]
  }
  set issue_next [pin_net $valid_flop D]
  set held       [spare_gate nor0 $winner_flop A $last_winner_n B $issue_next]
  set held_n     [spare_gate inv0 $winner_flop A $held]
  set next       [spare_gate aoi0 $winner_flop A1 $winner_new_n A2 $held_n B1 $merge_reset B2 $merge_reset]
  attach $winner_flop D $next
}

# ----------------------------------------------------------------------------
# Timeout flags in the register block
# ----------------------------------------------------------------------------

if {[lsearch $parts flags] >= 0} {
  # Status write strobe, the latest net that the next states of all twelve status bits share. Repair can
  # put buffers between the strobe and some of the bits, so the cones reach five nets back and are
  # compared through repeaters.
  set reset_root [pin_net $reset_mux Y]
  set shared {}
  foreach net [fanin [pin_net [find_inst {u_regs.status\[0\]$*}] D] 5] {
    lassign [logic_root $net] root root_iterm
    if {[regexp {^(SDF|DFF|TIE|fake)} [cell_of $root_iterm]] || $root eq $reset_root
        || [lsearch -exact $shared $root] >= 0} {
      continue
    }
    lappend shared $root
  }
  for {set flop_index 1} {$flop_index < 12} {incr flop_index} {
    set cone [fanin [pin_net [find_inst "u_regs.status\\\[$flop_index\\\]\$*"] D] 5]
    set kept {}
    foreach net $shared {
      foreach other $cone {
        if {[same_signal $net $other]} {
          lappend kept $net
          break
        }
      }
    }
    set shared $kept
  }
  set strobes {}
  foreach net $shared {
    set later 0
    foreach other $shared {
      if {$other ne $net && [lsearch -exact [lmap input [fanin $other 4] {lindex [logic_root $input] 0}] $net] >= 0} {
        set later 1
      }
    }
    if {!$later} {
      lappend strobes $net
    }
  }
  if {[llength $strobes] != 1} {
    utl::error FLW 1020 "[llength $strobes] nets found for the status write strobe, one expected"
  }
  set status_write [lindex $strobes 0]
  set from_write 0
  foreach net [fanin $status_write 3] {
    if {[string match {u_ring_node.req_write$*} [plain_name [[driver $net] getInst]]]} {
      set from_write 1
    }
  }
  if {!$from_write} {
    utl::error FLW 1020 "[$status_write getName], the status write strobe, does not come from u_ring_node.req_write"
  }
  utl::info FLW 1021 "status write [$status_write getName]"

  # The strobe reaches the far flags through a spare buffer, so that its own loads keep their timing
  set status_far [spare_gate buf0 [[driver $status_write] getInst] A $status_write]

  # Read multiplexer inputs of the reserved bits 15:12, each fed by a tie cell of its own since tie repair
  foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set tie_net [[$inst findITerm L] getNet]
    if {$tie_net eq "NULL"} {
      continue
    }
    set reached [endpoints $tie_net]
    if {[llength $reached] != 1
        || ![regexp {^u_regs\.ack_rdata\[(1[2-5])\]\$.*/D$} [string map {\\ {}} [lindex $reached 0]] -> bit]} {
      continue
    }
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tie_loads($bit) $iterm
      }
    }
  }

  # The kept event nets lost their OR gates to dead-logic removal, so the gates are rebuilt from the
  # OR inputs that the base's synthesized netlist names
  lassign [read_synthesis $::env(ECO_BASE_SYNTH)] synthesis_drivers synthesis_loads

  for {set channel 0} {$channel < 4} {incr channel} {
    set bit [expr {12 + $channel}]

    set tie_count [expr {[info exists tie_loads($bit)] ? [llength $tie_loads($bit)] : 0}]
    if {$tie_count != 1} {
      utl::error FLW 1023 "$tie_count tie-cell inputs found at the read multiplexer of STATUS\[$bit\], one expected"
    }
    set tie_load [lindex $tie_loads($bit) 0]

    set event_name "u_regs.timeout_event\[$channel\]"
    if {![dict exists $synthesis_drivers $event_name]} {
      utl::error FLW 1022 "$event_name has no driver in the base's synthesized netlist"
    }
    lassign [dict get $synthesis_drivers $event_name] event_cell event_master event_pins

    # The event is an OR of the ager's timeout terms, either polarity, which the spare gate below rebuilds
    # inverted
    switch -glob $event_master {
      OR2*    -
      NAND2*  { set term_pins {A B} }
      AO21*   { set term_pins {A1 A2 B} }
      default { utl::error FLW 1024 "$event_name comes from $event_master $event_cell, an OR2, NAND2 or AO21 expected" }
    }

    # Each input back through the synthesis buffers, which the floorplan removed, to its logic cell
    set event_inputs {}
    foreach pin $term_pins {
      set net  [dict get $event_pins $pin]
      set tree [list $net]
      while {[dict exists $synthesis_drivers $net]
             && [string match BUF* [lindex [dict get $synthesis_drivers $net] 1]]} {
        set net [dict get [lindex [dict get $synthesis_drivers $net] 2] A]
        lappend tree $net
      }
      if {![dict exists $synthesis_drivers $net]} {
        utl::error FLW 1025 "$event_name input $pin has no logic cell behind $net"
      }
      lassign [dict get $synthesis_drivers $net] source_name source_master source_pins
      set source [synthesis_inst $source_name]
      if {$source eq "NULL"} {
        utl::error FLW 1025 "$source_name, the source of $event_name input $pin, is not in the base layout"
      }
      set output_pin [expr {[dict exists $source_pins Y] ? "Y" : "QN"}]
      set input_net  [pin_net $source $output_pin]

      # The other synthesis loads of the same signal must see it in the layout, so that a rename is caught.
      # Any input of a load counts, because timing repair can swap commutative pins.
      set confirmed 0
      foreach tree_net $tree {
        if {![dict exists $synthesis_loads $tree_net]} {
          continue
        }
        foreach load [dict get $synthesis_loads $tree_net] {
          lassign $load load_name load_pin
          set load_inst [synthesis_inst $load_name]
          if {$load_name eq $event_cell || $load_inst eq "NULL"
              || [string match BUF* [[$load_inst getMaster] getName]]} {
            continue
          }
          set found 0
          foreach load_net [inputs_of $load_inst] {
            if {[same_signal $load_net $input_net]} {
              set found 1
            }
          }
          if {!$found} {
            utl::error FLW 1026 "$load_name does not read [$input_net getName] as the synthesis has it"
          }
          incr confirmed
        }
      }
      if {$confirmed == 0} {
        utl::error FLW 1026 "no other load confirms [$input_net getName] as $event_name input $pin"
      }
      utl::info FLW 1027 "$event_name input $pin is [$input_net getName] from $source_name, $confirmed loads agree"
      lappend event_inputs $input_net
    }

    # Flag set by the event, cleared by a one written to its bit and by the reset, read in place of the tie.
    # The event is late and also enables the context state gates, so the flag sits beside the event's
    # source and its gate reads the buffered copies of the event inputs. Only the clear and read wires,
    # which have time to spare, cross the 190 um to the register block.
    set source       [[driver [lindex $event_inputs 0]] getInst]
    set data_flop    [find_inst "u_ring_node.req_wdata\\\[$bit\\\]\$*"]
    set write_data_n [pin_net $data_flop QN]
    set flag_flop    [take_spare flop0 $source]
    set flag_n       [pin_net $flag_flop QN]
    if {$channel == 0} {
      # The four flags share one spare buffer of the reset, so that the reset net keeps its slew. A netlist
      # whose reset tree has no active-high net gets a spare inverter of the other polarity instead.
      if {[llength $core_reset_nets] > 0} {
        set flag_reset [spare_gate buf0 $flag_flop A [core_reset_near $flag_flop]]
      } else {
        set flag_reset [spare_gate inv0 $flag_flop A [core_reset_near $flag_flop low]]
      }
    }
    set event_copies [lmap net $event_inputs {buffered_copy $net}]
    lassign $event_copies first second third
    switch -glob $event_master {
      OR2*   { set event_n [spare_gate nor0 $source A $first B $second] }
      NAND2* { set event_n [spare_gate mux0 $source A1 $first A2 $second] }
      AO21*  { set event_n [spare_gate aoi0 $source A1 $first A2 $second B1 $third B2 $third] }
    }
    set write_data   [spare_gate inv0 $data_flop A $write_data_n]
    set kept_n       [spare_gate mux0 $flag_flop A1 $flag_n A2 $flag_n B1 $status_far B2 $write_data]
    set next         [spare_gate aoi0 $flag_flop A1 $kept_n A2 $event_n B1 $flag_reset B2 $flag_reset]
    attach $flag_flop D $next
    set flag [spare_gate inv0 $flag_flop A $flag_n]
    attach [$tie_load getInst] [[$tie_load getMTerm] getName] $flag
    utl::info FLW 1028 [format "timeout flag %d in %s, %.0f um from the read multiplexer" $channel [$flag_flop getName] \
      [expr {[distance $flag_flop [$tie_load getInst]] / double([$block getDbUnitsPerMicron])}]]
  }
}

# ----------------------------------------------------------------------------
# Hold of the core reset pin in the test modes
# ----------------------------------------------------------------------------

if {[lsearch $parts hold] >= 0} {
  # In shift and capture the pin reaches the first synchroniser stage 26 ps inside its hold window at SS
  # (run 07), because that flop sits late on its leaf. Two spare buffers in front of its data pin add the
  # delay and leave the pin's other loads as they are.
  set stage1 [find_inst {u_core_reset.stage1*}]
  set data   [pin_net $stage1 D]
  if {[llength [$data getITerms]] != 2} {
    utl::error FLW 1050 "[$data getName] drives more than u_core_reset.stage1"
  }
  set moved  [split_driver $data]
  set first  [spare_gate buf0 $stage1 A $moved]
  set second [take_spare buf0 $stage1]
  attach $second A $first
  attach $second Y $data
  utl::info FLW 1051 "reset pin's first stage behind [[[driver $first] getInst] getName] and [$second getName]"
}

# ----------------------------------------------------------------------------
# Repeaters on long new wires
# ----------------------------------------------------------------------------

# A new load over 100 um from its driver is moved behind spare buffers: one beside a base driver, so that
# its own loads keep their timing, and then one about every 90 um on the way, so that no segment of the
# new wire is much over 100 um and its slew stays within the library's limit.
set dbu          [$block getDbUnitsPerMicron]
set repeat_reach [expr {100 * $dbu}]
set repeat_step  [expr {90 * $dbu}]
set far_loads    [dict create]
set seen_loads   [dict create]
foreach iterm $new_loads {
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $seen_loads $iterm]} {
    continue
  }
  dict set seen_loads $iterm 1
  if {[distance [[driver $net] getInst] [$iterm getInst]] > $repeat_reach} {
    dict lappend far_loads [$net getName] $iterm
  }
}

dict for {name iterms} $far_loads {
  set net    [$block findNet $name]
  set source [[driver $net] getInst]
  set target [[lindex $iterms 0] getInst]
  set chain  {}
  if {![string match spare_* [$source getName]]} {
    set net [spare_gate buf0 $source A $net]
    lappend chain [[driver $net] getInst]
  }
  while {[distance [[driver $net] getInst] $target] > $repeat_reach} {
    set left [distance [[driver $net] getInst] $target]
    lassign [centre [[driver $net] getInst]] from_x from_y
    lassign [centre $target] to_x to_y
    set share [expr {double($repeat_step) / $left}]
    set net   [spare_gate buf0 [list [expr {int($from_x + $share * ($to_x - $from_x))}] \
                                     [expr {int($from_y + $share * ($to_y - $from_y))}]] A $net]
    lappend chain [[driver $net] getInst]
    if {[distance [lindex $chain end] $target] >= $left} {
      utl::error FLW 1035 "no spare buffer brings $name nearer to [$target getName]"
    }
  }
  foreach iterm $iterms {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
  utl::info FLW 1034 "$name reaches [llength $iterms] far load pins through [join [lmap inst $chain {$inst getName}] {, }]"
}

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

foreach name [lsort [dict keys $taken]] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  utl::info FLW 1030 "$name $pins"
}
utl::info FLW 1031 "[dict size $taken] spare cells used, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

if {$skip_route} {
  utl::warn FLW 1032 "routing skipped, the database is not routed"
  write_db $::env(ECO_OUTPUT_ODB)
  exit
}

global_route -end_incremental -congestion_report_file [file rootname $::env(ECO_OUTPUT_ODB)]_congestion.rpt

# Every net loses its wires, and the router takes every net again from global routing, as the base's route
# stage does, before the fill cells go in. With the base's wires in place the router found no access point
# on a register pin that the base had routed, and stopped (run 21, DRT-1231).
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 1037 "$rerouted nets lose their wires"

# The router runs to completion. Run 05's respin stopped after three rounds with 39 violations left.
detailed_route -verbose 1 -droute_end_iter 64 \
               -output_drc [file rootname $::env(ECO_OUTPUT_ODB)]_drc.rpt

# Fill cells as the base's fill step places them
if {[llength $::env(ECO_FILL_CELLS)] == 0} {
  utl::error FLW 1036 "no fill cells are given"
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement

write_db $::env(ECO_OUTPUT_ODB)
