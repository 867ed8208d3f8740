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

proc cell_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_repeater {iterm} {
  return [regexp {^(BUF|HB|INV)} [cell_of $iterm]]
}

proc is_inverting {inst} {
  return [regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} [[$inst getMaster] getName]]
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
set core_reset_nets {}
foreach entry [repeater_tree [pin_net $reset_mux Y]] {
  lassign $entry net parity
  if {[expr {($parity + $reset_parity) % 2}] == 0} {
    lappend core_reset_nets $net
  }
}
if {[llength $core_reset_nets] == 0} {
  utl::error FLW 1006 "no net of the core reset tree has the active-high polarity"
}
set core_reset [lindex $core_reset_nets 0]
utl::info FLW 1010 "core reset [$core_reset getName], [llength $core_reset_nets] nets of that polarity"

# The reset net of that polarity with a pin nearest to a cell, so that a spare gate far from the
# register block adds no long branch to the reset tree
proc core_reset_near {anchor} {
  set box   [$anchor getBBox]
  set best  ""
  set reach 0
  foreach net $::core_reset_nets {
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

if {[lsearch $parts merge] >= 0} {
  # The line bit of the merge register takes the winner through an inverter from an AO21, whose output is
  # high while line A keeps the head: A issuable with the select, or B not issuable
  set line_flop  [find_inst {u_merge.issue\[4\]$*}]
  set valid_flop [find_inst {u_merge.issue_valid$*}]
  set valid_n    [pin_net $valid_flop QN]
  lassign [logic_root [pin_net $line_flop D]] not_winner root_iterm winner_parity
  set root_gate [$root_iterm getInst]
  if {![string match AO21* [[$root_gate getMaster] getName]] || $winner_parity != 1} {
    utl::error FLW 1011 "the winner's gate [$root_gate getName] is not an AO21 with the inverted winner"
  }

  # The select is the AND input that an OR gate of the issue valid flop drives. It is high when A keeps a
  # head that both lines offer: no issue last cycle, B issued last, or equal keys.
  set select ""
  foreach pin {A1 A2} {
    lassign [logic_root [pin_net $root_gate $pin]] net iterm parity
    set gate [$iterm getInst]
    if {$parity != 0 || ![string match OR* [[$gate getMaster] getName]]} {
      continue
    }
    foreach input [inputs_of $gate] {
      if {[same_signal $input $valid_n]} {
        set select      $net
        set select_pin  $pin
        set alternation $gate
      }
    }
  }
  if {$select eq ""} {
    utl::error FLW 1012 "the winner's select (alternation and key match) is not found"
  }
  set issuable_a   [pin_net $root_gate [expr {$select_pin eq "A1" ? "A2" : "A1"}]]
  set issuable_b_n [pin_net $root_gate B]

  # The key match is the select's input that neither the valid nor the line flop drives
  set key_match ""
  foreach input [inputs_of $alternation] {
    if {[same_signal $input $valid_n] || [[lindex [logic_root $input] 1] getInst] eq $line_flop} {
      continue
    }
    if {$key_match ne ""} {
      utl::error FLW 1013 "the select has two inputs besides the valid and line flops"
    }
    set key_match $input
  }
  if {$key_match eq ""} {
    utl::error FLW 1013 "the key match of the two line heads is not found"
  }

  # Line A's take: the gate of A issuable and A keeping the head whose output reaches line A's header
  # valid. The wait timer must keep the new winner, so a gate that also feeds it cannot be patched.
  set take_gates {}
  foreach entry [repeater_tree $not_winner] {
    lassign $entry net parity
    if {$parity != 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_repeater $iterm]} {
        continue
      }
      set gate    [$iterm getInst]
      set reads_a 0
      foreach input [inputs_of $gate] {
        if {$input ne $net && [same_signal $input $issuable_a]} {
          set reads_a 1
        }
      }
      if {!$reads_a || [$gate findITerm Y] eq "NULL" || [[$gate findITerm Y] getNet] eq "NULL"} {
        continue
      }
      set reached [endpoints [pin_net $gate Y]]
      if {[llength [lsearch -all -glob $reached {u_ingress_a.hdr_valid*}]] == 0} {
        continue
      }
      if {[llength [lsearch -all -glob $reached {u_merge.wait_count*}]] > 0} {
        utl::error FLW 1016 "[$gate getName] mixes the take of line A with the wait timer"
      }
      lappend take_gates $gate
      set take_pin [[$iterm getMTerm] getName]
    }
  }
  if {[llength $take_gates] != 1} {
    utl::error FLW 1015 "[llength $take_gates] gates found for the take of line A, one expected"
  }
  set take_a [pin_net [lindex $take_gates 0] Y]
  utl::info FLW 1014 "winner gate [$root_gate getName], select [$select getName], key match [$key_match getName],\
    issuable A [$issuable_a getName], take of line A [$take_a getName]"

  # Last winner, a spare flop that keeps its scan connection
  set winner_flop   [take_spare flop0 $root_gate]
  set last_winner_n [pin_net $winner_flop QN]
  set last_winner   [spare_gate inv0 $root_gate A $last_winner_n]
  set key_last_n    [spare_gate nand0 $root_gate A $key_match B $last_winner]

  # Line A keeps a tie only when it did not win last. The select stays off the issuable terms, which
  # are the late ones.
  set select_moved [split_driver $select]
  set select_inst  [take_spare mux0 $root_gate]
  attach $select_inst A1 $select_moved
  attach $select_inst A2 $key_last_n
  attach $select_inst Y $select

  # Tie that line B now wins. Its gates read the buffered copies of issuable A and B, so that the weak
  # gates driving those late nets carry one new load each, the winner copy below.
  set tie_b   [spare_gate nor0 $root_gate A [buffered_copy $issuable_b_n] B $key_last_n]
  set tie_b_n [spare_gate nand0 $root_gate A [buffered_copy $issuable_a] B $tie_b]

  # Line A still takes its head on a tie that B wins, as the losing side. Its take gate reads a copy
  # of the winner gate whose select also holds on that tie, so that the late issuable terms pass
  # the same depth of logic as in the base.
  set select_take [spare_gate mux0 $root_gate A1 $select_moved A2 $select_moved B1 $key_match B2 $last_winner]
  set winner_take [spare_gate mux0 $root_gate A1 $issuable_a A2 $select_take B1 $issuable_b_n B2 $issuable_b_n]
  attach [lindex $take_gates 0] $take_pin $winner_take

  # Line A's sync arming clears on its take, which synthesis built from A's issue alone. That issue term
  # also feeds line A's wait timer, which must keep it, so only the arming gate's input moves.
  set armed_flop [find_inst {u_merge.sync_armed\[0\]$*}]
  set armed_cone [fanin [pin_net $armed_flop D] 4]
  set arm_inputs {}
  foreach net $armed_cone {
    set source [[driver $net] getInst]
    if {[regexp {^(SDF|DFF|TIE|fake)} [[$source getMaster] getName]]} {
      continue
    }
    set reads_a 0
    set reads_winner 0
    foreach input [inputs_of $source] {
      if {[same_signal $input $issuable_a]} {
        set reads_a 1
      } elseif {[same_signal $input $not_winner]} {
        set reads_winner 1
      }
    }
    if {!$reads_a || !$reads_winner} {
      continue
    }
    if {![string match NAND2* [[$source getMaster] getName]]} {
      utl::error FLW 1040 "[$source getName], line A's issue term before its sync arming, is not a NAND2"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate   [$iterm getInst]
      set output [driver_of_gate $gate]
      if {$output eq "" || [lsearch -exact $armed_cone [$output getNet]] < 0} {
        continue
      }
      set reached [lsort -unique [lmap pin [endpoints [$output getNet]] {string map {\\ {}} $pin}]]
      if {[llength $reached] != 1 || ![string match {u_merge.sync_armed\[0\]$*/D} [lindex $reached 0]]} {
        utl::error FLW 1041 "[$gate getName] also reaches [join $reached {, }] besides the sync arming of line A"
      }
      lappend arm_inputs [list $gate [[$iterm getMTerm] getName] $net]
    }
  }
  if {[llength $arm_inputs] != 1} {
    utl::error FLW 1042 "[llength $arm_inputs] gate inputs found for line A's issue before its sync arming, one expected"
  }
  lassign [lindex $arm_inputs 0] arm_gate arm_pin issued_a_n
  utl::info FLW 1043 "sync arming of line A at [$arm_gate getName]/$arm_pin, issue term [$issued_a_n getName]"
  set taken_a_n [spare_gate mux0 $root_gate A1 $issued_a_n A2 $tie_b_n]
  attach $arm_gate $arm_pin $taken_a_n

  # Last winner follows the winner of every issue and holds otherwise. The issue gate's enable is
  # the issue or the reset, and the reset clears the flop in any case.
  set issue_or_reset [pin_net [find_inst {u_merge.u_gate_issue.u_icg}] ENA]
  set held_n [spare_gate mux0 $root_gate A1 $last_winner_n A2 $last_winner_n B1 $issue_or_reset B2 $issue_or_reset]
  set merge_reset [core_reset_near $root_gate]
  set next   [spare_gate aoi0 $root_gate A1 $merge_reset A2 $merge_reset B1 $not_winner B2 $held_n]
  attach $winner_flop D $next

  # Line A counts a duplicate and drops the fragment on that tie, outside reset
  set tie_b_run [spare_gate nor0 $root_gate A $merge_reset B $tie_b_n]
  foreach pattern {{u_merge.fragment_duplicate\[0\]$*} {u_ingress_a.merge_drop$*}} {
    set flop [find_inst $pattern]
    set data [pin_net $flop D]
    attach $flop D [spare_gate mux0 $root_gate A1 $data A2 $data B1 $tie_b_run B2 $tie_b_run]
  }

  # Line B loses a tie only when A won last. Its tie terms, issuable A with the key match in the gates
  # before its duplicate flop, take the key match only while B did not win last. The key match settles
  # well before issuable A, so the late term keeps its depth.
  set duplicate_b [pin_net [find_inst {u_merge.fragment_duplicate\[1\]$*}] D]
  set tie_terms {}
  foreach net [fanin $duplicate_b 5] {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [lsearch -exact $tie_terms $gate] >= 0
          || [string match spare_* [$gate getName]]
          || [lsearch -exact [inputs_of $gate] $key_match] < 0
          || [lsearch -exact [fanin $duplicate_b 5] [[driver_of_gate $gate] getNet]] < 0} {
        continue
      }
      lappend tie_terms $gate
    }
  }
  if {[llength $tie_terms] == 0} {
    utl::error FLW 1017 "no tie term of line B's duplicate is found"
  }
  set key_match_lost [spare_gate mux0 $root_gate A1 $key_match A2 $last_winner_n]
  foreach gate $tie_terms {
    set issuable_pins {}
    set key_pins      {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[same_signal [$iterm getNet] $issuable_a]} {
        lappend issuable_pins [[$iterm getMTerm] getName]
      }
      if {[$iterm getNet] eq $key_match} {
        lappend key_pins [[$iterm getMTerm] getName]
      }
    }
    if {[llength $issuable_pins] != 1 || [llength $key_pins] != 1} {
      utl::error FLW 1018 "[$gate getName] has [llength $issuable_pins] inputs from issuable A and\
        [llength $key_pins] from the key match, one each expected"
    }
    utl::info FLW 1019 "tie term [$gate getName]/[lindex $key_pins 0] of line B"
    attach $gate [lindex $key_pins 0] $key_match_lost
  }
}

# ----------------------------------------------------------------------------
# Timeout flags in the register block
# ----------------------------------------------------------------------------

if {[lsearch $parts flags] >= 0} {
  # Status write strobe, common to the status gate's enable and every status bit. Repair can put buffers
  # between the strobe and some of the bits, so the cones reach five nets back and are compared through
  # repeaters.
  set status_gate [find_inst {u_regs.u_status_gate.u_icg}]
  set candidates  [inputs_of [[driver [pin_net $status_gate ENA]] getInst]]
  foreach flop_index {0 1 2 3 4 5 6 7 8 9 10 11} {
    set cone [fanin [pin_net [find_inst "u_regs.status\\\[$flop_index\\\]\$*"] D] 5]
    set kept {}
    foreach net $candidates {
      foreach other $cone {
        if {[same_signal $net $other]} {
          lappend kept $net
          break
        }
      }
    }
    set candidates $kept
  }
  set strobes {}
  foreach net $candidates {
    if {[lsearch -exact [fanin $net 1] $core_reset] < 0 && $net ne $core_reset
        && ![regexp {^(BUF|INV)} [cell_of [driver $net]]]} {
      lappend strobes $net
    }
  }
  if {[llength $strobes] != 1} {
    utl::error FLW 1020 "[llength $strobes] nets found for the status write strobe, one expected"
  }
  set status_write [lindex $strobes 0]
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
    if {![string match OR2* $event_master]} {
      utl::error FLW 1024 "$event_name comes from $event_master $event_cell, an OR2 expected"
    }

    # Each OR input back through the synthesis buffers, which the floorplan removed, to its logic cell
    set event_inputs {}
    foreach pin {A B} {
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
    # The event inputs also enable the context state gates, so the flag sits beside their source and only
    # its clear and read wires cross to the register block, each driven by a spare INVx4 or BUFx4f.
    set source       [[driver [lindex $event_inputs 0]] getInst]
    set flag_reset   [core_reset_near $source]
    set data_flop    [find_inst "u_ring_node.req_wdata\\\[$bit\\\]\$*"]
    set write_data_n [pin_net $data_flop QN]
    set flag_flop    [take_spare flop0 $source]
    set flag_n       [pin_net $flag_flop QN]
    set event_n      [spare_gate nor0 $source A [lindex $event_inputs 0] B [lindex $event_inputs 1]]
    set write_data   [spare_gate inv0 $data_flop A $write_data_n]
    set kept_n       [spare_gate mux0 $flag_flop A1 $flag_n A2 $flag_n B1 $status_far B2 $write_data]
    set next         [spare_gate aoi0 $flag_flop A1 $kept_n A2 $event_n B1 $flag_reset B2 $flag_reset]
    attach $flag_flop D $next
    set flag [spare_gate inv0 $flag_flop A $flag_n]
    attach [$tie_load getInst] [[$tie_load getMTerm] getName] $flag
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

# Touched nets lose their wires, so that the router takes them again from global routing
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [file rootname $::env(ECO_OUTPUT_ODB)]_congestion.rpt

# The router runs to completion. Run 05's respin stopped after three rounds with 39 violations left.
detailed_route -verbose 1 \
               -output_drc [file rootname $::env(ECO_OUTPUT_ODB)]_drc.rpt

write_db $::env(ECO_OUTPUT_ODB)
