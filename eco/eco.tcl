# ============================================================================
# eco.tcl    Spare-cell patch of the respin on the routed base
# ============================================================================

read_db $::env(ECO_BASE_ODB)

set block [ord::get_db_block]

# A base that lost the timeout events (run 04) can take the merge part alone, with ECO_PARTS = merge
set parts [expr {[info exists ::env(ECO_PARTS)] ? $::env(ECO_PARTS) : "merge flags"}]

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

proc cell_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_repeater {iterm} {
  return [regexp {^(BUF|HB|INV)} [cell_of $iterm]]
}

proc is_inverting {inst} {
  return [regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} [[$inst getMaster] getName]]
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
    if {[regexp {^INV} [cell_of $iterm]]} {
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
        set flip   [expr {[regexp {^INV} [cell_of $iterm]] ? 1 - $parity : $parity}]
        lappend tree [list [$output getNet] $flip]
      }
    }
  }
  return $tree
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

# Nets within a few cells before a net, buffers counted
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
        if {[lsearch -exact $nets $input] < 0} {
          lappend nets $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $nets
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

proc take_spare {role anchor} {
  set box    [$anchor getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]
  set best   ""
  set reach  0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_\\d+_${role}_\\d+\$" [$inst getName]]} {
      continue
    }
    if {[dict exists $::taken [$inst getName]] || ![spare_is_free $inst]} {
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

set taken   [dict create]
set touched [dict create]
set serial  0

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

# Same layers and margins as the base's global route
set_routing_layers -signal M2-M7 -clock M2-M7
source flow/global_route_pre.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Common nets
# ----------------------------------------------------------------------------

# Core reset, high while the core is in reset, from the synchroniser's last stage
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
set core_reset ""
foreach entry [repeater_tree [pin_net $reset_mux Y]] {
  lassign $entry net parity
  if {[expr {($parity + $reset_parity) % 2}] == 0} {
    set core_reset $net
    break
  }
}
if {$core_reset eq ""} {
  utl::error FLW 1006 "no net of the core reset tree has the active-high polarity"
}
utl::info FLW 1010 "core reset [$core_reset getName]"

# ----------------------------------------------------------------------------
# Tie rule in the merge
# ----------------------------------------------------------------------------

if {[lsearch $parts merge] >= 0} {
  # The line bit of the merge register takes the winner, so its data input leads to the winner's gate.
  # That gate is NAND(issuable B, X), where X is NAND(issuable A, not alternating to B or a key match).
  set line_flop [find_inst {u_merge.issue\[4\]$*}]
  lassign [logic_root [pin_net $line_flop D]] winner_net winner_root winner_parity
  set root_gate [$winner_root getInst]
  if {![string match NAND2* [[$root_gate getMaster] getName]] || $winner_parity != 1} {
    utl::error FLW 1011 "the winner's gate [$root_gate getName] is not the NAND of issuable B and its select"
  }
  set valid_flop [find_inst {u_merge.issue_valid$*}]
  set valid_n    [pin_net $valid_flop QN]
  set select ""
  foreach input [inputs_of $root_gate] {
    set gate [[driver $input] getInst]
    if {![string match NAND2* [[$gate getMaster] getName]]} {
      continue
    }
    foreach inner [inputs_of $gate] {
      set inner_gate [[driver $inner] getInst]
      if {[lsearch [inputs_of $inner_gate] $valid_n] >= 0} {
        set select      $input
        set select_gate $gate
        set alternation $inner_gate
      }
    }
  }
  if {$select eq ""} {
    utl::error FLW 1012 "the winner's select (alternation and key match) is not found"
  }
  set issuable_b [lindex [lsearch -inline -all -not -exact [inputs_of $root_gate] $select] 0]
  set alternation_net [pin_net $alternation Y]
  set issuable_a [lindex [lsearch -inline -all -not -exact [inputs_of $select_gate] $alternation_net] 0]

  # The key match is the input of the alternation gate that neither the valid nor the line flop drives
  set line_n  [pin_net $line_flop QN]
  set key_match ""
  foreach input [inputs_of $alternation] {
    if {$input eq $valid_n} {
      continue
    }
    set root [lindex [logic_root $input] 1]
    if {[lsearch [inputs_of [$root getInst]] $line_n] >= 0 || [$root getInst] eq $line_flop} {
      continue
    }
    set key_match $input
  }
  if {$key_match eq ""} {
    utl::error FLW 1013 "the key match of the two line heads is not found"
  }
  utl::info FLW 1014 "winner gate [$root_gate getName], select [$select getName], key match [$key_match getName]"

  # Last winner, a spare flop that keeps its scan connection
  set winner_flop [take_spare flop0 $root_gate]
  set last_winner_n [pin_net $winner_flop QN]
  set last_winner [spare_gate inv0 $root_gate A $last_winner_n]

  # Winner select, ORed with a key match when B won last. Issuable A and B need not enter here,
  # because the select already holds without A and the winner's gate holds B, which keeps the
  # issuable terms (the late ones) off this path.
  set select_moved [split_driver $select]
  set select_inst  [take_spare mux0 $root_gate]
  attach $select_inst A1 $key_match
  attach $select_inst A2 $last_winner
  foreach pin {B1 B2} { attach $select_inst $pin $select_moved }
  attach $select_inst Y $select

  # No tie won by line B: heads not both issuable, keys differ, or A won last
  set key_and_last [spare_gate nand0 $root_gate A $key_match B $last_winner]
  set both_issuable [spare_gate nand0 $root_gate A $issuable_a B $issuable_b]
  set tie_b_n [spare_gate mux0 $root_gate A1 $key_and_last A2 $key_and_last B1 $both_issuable B2 $both_issuable]

  # Positive winner from an inverter on the winner's gate
  set winner ""
  foreach iterm [[pin_net $root_gate Y] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [cell_of $iterm]]} {
      set winner [pin_net [$iterm getInst] Y]
    }
  }
  if {$winner eq ""} {
    set winner [spare_gate inv0 $root_gate A [pin_net $root_gate Y]]
  }

  # Last winner follows the winner of every issue and holds otherwise. The issue gate's enable is
  # the issue or the reset, and the reset clears the flop in any case.
  set issue_gate [find_inst {u_merge.u_gate_issue.u_icg}]
  set issue_or_reset [pin_net $issue_gate ENA]
  set held [spare_gate nor0 $root_gate A $last_winner_n B $issue_or_reset]
  set next_n [spare_gate aoi0 $root_gate A1 $winner A2 $winner B1 $held B2 $held]
  set next [spare_gate oai0 $root_gate A1 $next_n A2 $core_reset B1 $next_n B2 $core_reset]
  attach $winner_flop D $next

  # Line A is taken as the losing side of a tie for B. Its not-issued term feeds the take of line A,
  # which must add the tie, and the wait timer, which must not.
  set not_issued_a ""
  foreach iterm [[pin_net $root_gate Y] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isInputSignal] && [string match NAND2* [[$gate getMaster] getName]]
        && [same_signal [lsearch -inline -not -exact [inputs_of $gate] [pin_net $root_gate Y]] $issuable_a]} {
      set not_issued_a [pin_net $gate Y]
    }
  }
  if {$not_issued_a eq ""} {
    utl::error FLW 1015 "the not-issued term of line A is not found"
  }
  set not_taken_a [spare_gate mux0 $root_gate A1 $not_issued_a A2 $tie_b_n]
  foreach entry [repeater_tree $not_issued_a] {
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_repeater $iterm]} {
        continue
      }
      set reached [endpoints [pin_net [$iterm getInst] Y]]
      if {[llength [lsearch -all -not -glob $reached {u_merge.wait_count*}]] > 0} {
        if {$parity != 0 || [llength [lsearch -all -glob $reached {u_merge.wait_count*}]] > 0} {
          utl::error FLW 1016 "[[$iterm getInst] getName] mixes the take of line A with the wait timer"
        }
        attach [$iterm getInst] [[$iterm getMTerm] getName] $not_taken_a
      }
    }
  }

  # Line A counts a duplicate and drops the fragment, outside reset
  set tie_b_run [spare_gate nor0 $root_gate A $core_reset B $tie_b_n]
  foreach pattern {{u_merge.fragment_duplicate\[0\]$*} {u_ingress_a.merge_drop$*}} {
    set flop [find_inst $pattern]
    set data [pin_net $flop D]
    set patched [spare_gate mux0 $root_gate A1 $data A2 $data B1 $tie_b_run B2 $tie_b_run]
    attach $flop D $patched
  }

  # Line B loses a tie only when A won last. Its tie term is issuable A with the key match.
  set duplicate_b [pin_net [find_inst {u_merge.fragment_duplicate\[1\]$*}] D]
  set tie_term ""
  foreach iterm [$key_match getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isInputSignal] && $gate ne $alternation
        && [lsearch [fanin $duplicate_b 4] [pin_net $gate Y]] >= 0} {
      set tie_term $gate
    }
  }
  if {$tie_term eq ""} {
    utl::error FLW 1017 "the tie term of line B's duplicate is not found"
  }
  set tie_pin ""
  foreach iterm [$tie_term getITerms] {
    if {[$iterm isInputSignal] && [same_signal [$iterm getNet] $issuable_a]} {
      set tie_pin [[$iterm getMTerm] getName]
    }
  }
  if {$tie_pin eq ""} {
    utl::error FLW 1018 "[$tie_term getName] has no input from issuable A"
  }
  set issuable_a_won [spare_gate mux0 $root_gate A1 [pin_net $tie_term $tie_pin] A2 $last_winner_n]
  attach $tie_term $tie_pin $issuable_a_won
}

# ----------------------------------------------------------------------------
# Timeout flags in the register block
# ----------------------------------------------------------------------------

if {[lsearch $parts flags] >= 0} {
  # Status write strobe, common to the status gate's enable and every status bit
  set status_gate [find_inst {u_regs.u_status_gate.u_icg}]
  set candidates  [inputs_of [[driver [pin_net $status_gate ENA]] getInst]]
  foreach flop_index {0 1 2 3 4 5 6 7 8 9 10 11} {
    set cone [fanin [pin_net [find_inst "u_regs.status\\\[$flop_index\\\]\$*"] D] 3]
    set kept {}
    foreach net $candidates {
      if {[lsearch -exact $cone $net] >= 0} {
        lappend kept $net
      }
    }
    set candidates $kept
  }
  set status_write ""
  foreach net $candidates {
    if {[lsearch -exact [fanin $net 1] $core_reset] < 0 && $net ne $core_reset
        && ![regexp {^(BUF|INV)} [cell_of [driver $net]]]} {
      set status_write $net
    }
  }
  if {$status_write eq ""} {
    utl::error FLW 1020 "the status write strobe is not found"
  }
  utl::info FLW 1021 "status write [$status_write getName]"

  for {set channel 0} {$channel < 4} {incr channel} {
    set bit [expr {12 + $channel}]

    # The event net is kept from synthesis
    set event [$block findNet "u_regs.timeout_event\\\[$channel\\\]"]
    if {$event eq "NULL" || [catch {driver $event}]} {
      utl::error FLW 1022 "u_regs.timeout_event\[$channel\] has no driver in the base layout"
    }

    # The read multiplexer takes the reserved bit from a tie cell
    set read_flop [find_inst "u_regs.ack_rdata\\\[$bit\\\]\$*"]
    set tie_loads {}
    foreach net [fanin [pin_net $read_flop D] 6] {
      if {[string match TIELO* [cell_of [driver $net]]]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend tie_loads $iterm
          }
        }
      }
    }
    if {[llength $tie_loads] != 1} {
      utl::error FLW 1023 "[llength $tie_loads] tie-cell inputs found at the read multiplexer of STATUS\[$bit\], one expected"
    }
    set tie_load [lindex $tie_loads 0]

    set write_data_n [pin_net [find_inst "u_ring_node.req_wdata\\\[$bit\\\]\$*"] QN]
    set flag_flop [take_spare flop0 $read_flop]
    set flag_n    [pin_net $flag_flop QN]
    set write_data [spare_gate inv0 $read_flop A $write_data_n]
    set kept_flag [spare_gate aoi0 $read_flop A1 $flag_n A2 $flag_n B1 $status_write B2 $write_data]
    set next_n [spare_gate nor0 $read_flop A $kept_flag B $event]
    set next [spare_gate oai0 $read_flop A1 $next_n A2 $core_reset B1 $next_n B2 $core_reset]
    attach $flag_flop D $next
    set flag [spare_gate nand0 $read_flop A $flag_n B $flag_n]
    attach [$tie_load getInst] [[$tie_load getMTerm] getName] $flag
  }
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

# Touched nets lose their wires, so that the router takes them again from global routing
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [file rootname $::env(ECO_OUTPUT_ODB)]_congestion.rpt

# Two rounds, as in the base, because the base's own violations are searched again in every round
detailed_route -droute_end_iter 2 \
               -verbose 1 \
               -output_drc [file rootname $::env(ECO_OUTPUT_ODB)]_drc.rpt

write_db $::env(ECO_OUTPUT_ODB)
