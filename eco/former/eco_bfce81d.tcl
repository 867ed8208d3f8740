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
if {[llength $core_reset_nets] == 0} {
  utl::error FLW 1006 "no net of the core reset tree has the active-high polarity"
}
set core_reset [lindex $core_reset_nets 0]
if {[llength $core_running_nets] == 0} {
  utl::error FLW 1006 "no net of the core reset tree has the active-low polarity"
}
utl::info FLW 1010 "core reset [$core_reset getName], [llength $core_reset_nets] nets of that polarity and\
  [llength $core_running_nets] of the other"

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

if {[lsearch $parts merge] >= 0} {
  # The line bit of the merge register takes the winner through an inverter from an OAI21, whose output is
  # high while line A keeps the head. Its OR inputs are the inverted select and line A's inverted
  # issuable, and its AND input is line B's issuable.
  set line_flop  [find_inst {u_merge.issue\[4\]$*}]
  set valid_flop [find_inst {u_merge.issue_valid$*}]
  set valid_n    [pin_net $valid_flop QN]
  lassign [logic_root [pin_net $line_flop D]] not_winner root_iterm winner_parity
  set root_gate [$root_iterm getInst]
  if {![string match OAI21* [[$root_gate getMaster] getName]] || $winner_parity != 1} {
    utl::error FLW 1011 "the winner's gate [$root_gate getName] is not an OAI21 with the inverted winner"
  }

  # The select comes through an inverter from an OR gate of the issue valid flop. It is high when A keeps
  # a head that both lines offer: no issue last cycle, B issued last, or equal keys.
  set select ""
  foreach pin {A1 A2} {
    lassign [logic_root [pin_net $root_gate $pin]] net iterm parity
    set gate [$iterm getInst]
    if {$parity != 1 || ![string match OR* [[$gate getMaster] getName]]} {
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
  set issuable_a_n [pin_net $root_gate [expr {$select_pin eq "A1" ? "A2" : "A1"}]]
  set issuable_b   [pin_net $root_gate B]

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

  # The key mismatch, an OR of the same comparisons that the key match NORs. It and the key match reach
  # line B's tie terms, before its duplicate flop.
  set key_gate    [[driver $key_match] getInst]
  set comparisons [lsort [lmap input [inputs_of $key_gate] {lindex [logic_root $input] 0}]]
  set key_differ  ""
  foreach input [inputs_of $key_gate] {
    foreach iterm [$input getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || $gate eq $key_gate || ![string match OR* [[$gate getMaster] getName]]
          || [lsort [lmap other [inputs_of $gate] {lindex [logic_root $other] 0}]] ne $comparisons} {
        continue
      }
      set key_differ [pin_net $gate Y]
    }
  }
  if {$key_differ eq ""} {
    utl::error FLW 1013 "the key mismatch beside [$key_gate getName] is not found"
  }
  set tie_terms {}
  foreach net [list $key_match $key_differ] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $alternation} {
        continue
      }
      set gate    [$iterm getInst]
      set reached [lmap pin [endpoints [pin_net $gate Y]] {string map {\\ {}} $pin}]
      if {[lsearch -glob $reached {u_merge.fragment_duplicate\[1\]*}] < 0
          || [lsearch -glob $reached {u_merge.issue\[*}] >= 0} {
        utl::error FLW 1017 "[$gate getName] reads the key match outside the select and line B's tie"
      }
      lappend tie_terms [list $iterm [expr {$net eq $key_differ}]]
    }
  }
  if {[llength $tie_terms] == 0} {
    utl::error FLW 1017 "no tie term of line B's duplicate is found"
  }

  # Line A's issue terms OR its inverted issuable with the winner. Line A still takes its head on a tie
  # that B now wins, as the losing side, so its take keeps the base winner, while its wait timer follows
  # the new one. A term that feeds both keeps the new winner, and its other loads get a copy of it.
  set take_terms {}
  foreach entry [repeater_tree $not_winner] {
    lassign $entry net parity
    if {$parity != 1} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {^(BUF|HB|INV|SDF|DFF|ICG)} [cell_of $iterm]]} {
        continue
      }
      set gate  [$iterm getInst]
      set a_pin ""
      foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [same_signal [$input getNet] $issuable_a_n]} {
          set a_pin [[$input getMTerm] getName]
        }
      }
      if {$a_pin eq ""} {
        continue
      }
      set winner_pin [[$iterm getMTerm] getName]
      if {![regexp {^OA211?x} [[$gate getMaster] getName]] || [lsort [list $a_pin $winner_pin]] ne {A1 A2}} {
        utl::error FLW 1015 "[$gate getName] reads line A's issuable and the winner other than as the OR of an OA21 or OA211"
      }

      set take_loads {}
      set timer_loads 0
      foreach load [[pin_net $gate Y] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set output  [driver_of_gate [$load getInst]]
        set reached [expr {$output eq "" ? {} : [endpoints [$output getNet]]}]
        if {[regexp {^(SDF|DFF|ICG)} [cell_of $load]]} {
          set reached [list [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        set timer [llength [lsearch -all -glob $reached {u_merge.wait_count*}]]
        if {$timer > 0 && $timer != [llength $reached]} {
          utl::error FLW 1016 "[[$load getInst] getName] mixes the take of line A with the wait timer"
        }
        if {$timer > 0} {
          incr timer_loads
        } else {
          lappend take_loads $load
        }
      }
      if {$timer_loads > 0 && ![string match OA21x* [[$gate getMaster] getName]]} {
        utl::error FLW 1016 "[$gate getName] feeds line A's wait timer and is not an OA21"
      }
      lappend take_terms [list $gate $winner_pin $a_pin $timer_loads $take_loads]
    }
  }
  if {[llength $take_terms] == 0} {
    utl::error FLW 1015 "no issue term of line A is found on the winner"
  }

  # The select reaches the winner gate through one inverter
  set select_n      [pin_net $root_gate $select_pin]
  set select_invert [[driver $select_n] getInst]
  if {![string match INVx* [[$select_invert getMaster] getName]] || [pin_net $select_invert A] ne $select} {
    utl::error FLW 1012 "the select reaches [$root_gate getName] through more than one inverter"
  }
  set select_loads {}
  foreach iterm [$select getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $select_invert} {
      lappend select_loads $iterm
    }
  }

  utl::info FLW 1014 "winner gate [$root_gate getName], select [$select getName], key match [$key_match getName],\
    key mismatch [$key_differ getName], issuable A inverted [$issuable_a_n getName], issuable B [$issuable_b getName]"
  foreach entry $tie_terms {
    set iterm [lindex $entry 0]
    utl::info FLW 1019 "tie term [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of line B"
  }

  # Last winner, a spare flop that keeps its scan connection
  set winner_flop   [take_spare flop0 $root_gate]
  set last_winner_n [pin_net $winner_flop QN]
  set last_winner   [spare_gate inv0 $root_gate A $last_winner_n]

  # The key terms read the key mismatch, because the key match comes from a weak gate that the select
  # waits for. The mismatch settles with the match and has no other load once line B's term moves.
  set key_last_n [spare_gate mux0 $root_gate A1 $key_differ A2 $key_differ B1 $last_winner_n B2 $last_winner_n]

  # Line A keeps a tie only when it did not win last. A NAND2 of the select and that term takes the place
  # of the select's inverter, which then turns the new select back for the select's other loads. The
  # select stays off the issuable terms, which are the late ones.
  set select_new_n [spare_gate nand0 $root_gate A $select B $key_last_n]
  foreach iterm [lsearch -all -inline -not -exact [$select_n getITerms] [driver $select_n]] {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $select_new_n
  }
  foreach iterm $select_loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $select_n
  }
  attach $select_invert A $select_new_n

  # The base winner equals the new one except on a tie that A won last. It is taken from the inverter
  # of the winner gate, a strong driver whose load stays the same once the first issue term moves.
  set winner      [lindex [lsearch -index 1 -inline [lrange [repeater_tree $not_winner] 1 end] 1] 0]
  set base_winner [spare_gate mux0 $root_gate A1 $winner A2 $key_last_n]
  foreach entry $take_terms {
    lassign $entry gate winner_pin a_pin timer_loads take_loads
    if {$timer_loads == 0} {
      attach $gate $winner_pin $base_winner
      utl::info FLW 1018 "issue term of line A [$gate getName]/$winner_pin takes the base winner"
      continue
    }
    if {[llength $take_loads] == 0} {
      continue
    }
    set enable [pin_net $gate B]
    set copy   [spare_gate mux0 [[driver $base_winner] getInst] A1 [pin_net $gate $a_pin] A2 $enable \
                                                              B1 $base_winner B2 $enable]
    foreach load $take_loads {
      attach [$load getInst] [[$load getMTerm] getName] $copy
      utl::info FLW 1040 "[[$load getInst] getName]/[[$load getMTerm] getName] takes a copy of [$gate getName]\
        with the base winner, which keeps the new one for the wait timer"
    }
  }

  # Line B loses a tie only when A won last, so its tie terms take the key match and mismatch gated by the
  # last winner. Both settle well before the issuable terms, so the late terms keep their depth.
  set key_match_lost   [spare_gate nor0 $root_gate A $key_differ B $last_winner]
  set key_match_lost_n [spare_gate inv0 $root_gate A $key_match_lost]
  foreach entry $tie_terms {
    lassign $entry iterm inverted
    attach [$iterm getInst] [[$iterm getMTerm] getName] [expr {$inverted ? $key_match_lost_n : $key_match_lost}]
  }

  # Line A loses a tie when it won last, and then counts a duplicate and drops the fragment, outside reset
  set merge_reset [core_reset_near $root_gate]
  set tie_a_key   [spare_gate nor0 $root_gate A [buffered_copy $issuable_a_n] B $key_last_n]
  set tie_a_n     [spare_gate nand0 $root_gate A [buffered_copy $issuable_b] B $tie_a_key]
  set tie_a_run   [spare_gate nor0 $root_gate A $merge_reset B $tie_a_n]
  foreach pattern {{u_merge.fragment_duplicate\[0\]$*} {u_ingress_a.merge_drop$*}} {
    set flop [find_inst $pattern]
    set data [pin_net $flop D]
    attach $flop D [spare_gate mux0 $flop A1 $data A2 $data B1 $tie_a_run B2 $tie_a_run]
  }

  # Last winner follows the winner of every issue and holds otherwise, outside reset. The winner is low
  # without an issue, and the issue valid flop's next state is the issue outside reset. The winner comes
  # from the line flop's own copy, whose loads have time to spare.
  set winner_copy   [pin_net $line_flop D]
  set merge_running [core_reset_near $root_gate low]
  set issue_next    [pin_net $valid_flop D]
  set held          [spare_gate nor0 $winner_flop A $last_winner_n B $issue_next]
  set next          [spare_gate mux0 $winner_flop A1 $winner_copy A2 $merge_running B1 $held B2 $merge_running]
  attach $winner_flop D $next
}

# ----------------------------------------------------------------------------
# Timeout flags in the register block
# ----------------------------------------------------------------------------

if {[lsearch $parts flags] >= 0} {
  # Status write strobe, the latest net that the next states of all twelve status bits share. Repair can
  # put buffers between the strobe and some of the bits, so the cones reach five nets back and are
  # compared through repeaters.
  set reset_root [lindex [logic_root $core_reset] 0]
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
    # The event is late and also enables the context state gates, so the flag sits beside the event's
    # source and its gate reads the buffered copies of the event inputs. Only the clear and read wires,
    # which have time to spare, cross the 190 um to the register block.
    set source       [[driver [lindex $event_inputs 0]] getInst]
    set data_flop    [find_inst "u_ring_node.req_wdata\\\[$bit\\\]\$*"]
    set write_data_n [pin_net $data_flop QN]
    set flag_flop    [take_spare flop0 $source]
    set flag_n       [pin_net $flag_flop QN]
    if {$channel == 0} {
      # The four flags share one spare buffer of the reset, so that the reset net keeps its slew
      set flag_reset [spare_gate buf0 $flag_flop A [core_reset_near $flag_flop]]
    }
    set event_n      [spare_gate nor0 $source A [buffered_copy [lindex $event_inputs 0]] \
                                             B [buffered_copy [lindex $event_inputs 1]]]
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
