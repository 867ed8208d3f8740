# ============================================================================
# clock_trace.tcl    Clock network queries shared by the tree scripts
# ============================================================================

# Returns the clock port that drives an instance pin, through buffers, and through clock gates when
# through_gates is 1. Returns an empty string for anything else, such as an inverter or a logic gate.
proc clock_port {iterm {through_gates 1}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc gate_output {inst} {
  return [[$inst findITerm GCLK] getNet]
}

# True when a net carries scan_en, through buffers that synthesis or repair put on it
proc scan_enable_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en"}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# An always-open cell has ENA from an inverter of scan_en and SE on scan_en, with or without repair
# buffers between them
proc always_open {inst} {
  if {![is_gate $inst] || ![scan_enable_net [[$inst findITerm SE] getNet]]} {
    return 0
  }
  set net [[$inst findITerm ENA] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      return [scan_enable_net [[[$driver getInst] findITerm A] getNet]]
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc iterm_arrival {iterm} {
  return [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_of {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Gate levels of clk_core
# ----------------------------------------------------------------------------

# Unit gates, group gates and the first cells of the always-open pairs hang on the clock port. Entry gates,
# the open cells under them and the macros' own gates hang on those. Registers and the macros' clock pins
# come last, so every register is exactly two gates deep. The queries look through the tree's buffers.
proc gates_below {net} {
  set pending [list $net]
  set gates {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        lappend gates $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $gates
}

# The copies of a gate share its enable
proc gate_copies {gate} {
  set copies {}
  foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
    if {[is_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "ENA"} {
      lappend copies [$iterm getInst]
    }
  }
  return $copies
}

proc unit_gates {block} {
  return [gates_below [[$block findBTerm clk_core] getNet]]
}

proc entry_gates {unit} {
  return [gates_below [gate_output $unit]]
}

# Clock pins below an entry gate, through the buffers that the flow put after it
proc gate_sinks {inst} {
  set pending [list [gate_output $inst]]
  set sinks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Placement of new clock cells
# ----------------------------------------------------------------------------

# Splits points {x y item} into groups of at most count_limit whose spread on either axis is at most
# extent, halving along the longer side
proc split_points {points count_limit extent} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $count_limit && max($width, $height) <= $extent} {
    return [list $points]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $count_limit $extent] \
                 [split_points [lrange $sorted $half end] $count_limit $extent]]
}

proc iterm_points {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  return $points
}

proc points_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Moves a point out of the macros and their halo, to the nearest free side, so that legalization does
# not carry the cell far from its loads
proc macro_boxes {block} {
  global macro_boxes
  if {![info exists macro_boxes]} {
    set halo [expr {2 * [$block getDbUnitsPerMicron]}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  return $macro_boxes
}

proc covering_box {block x y} {
  foreach box [macro_boxes $block] {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $box
    }
  }
  return ""
}

proc free_point {block x y} {
  set core [$block getCoreArea]
  for {set step 0} {$step < 4} {incr step} {
    set box [covering_box $block $x $y]
    if {$box eq ""} {
      break
    }
    lassign $box left bottom right top
    set moves [lsort -integer -index 0 [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                                             [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]]
    set chosen [lindex $moves 0]
    foreach move $moves {
      lassign $move -> move_x move_y
      if {[covering_box $block $move_x $move_y] eq ""
          && $move_x >= [$core xMin] && $move_x <= [$core xMax] && $move_y >= [$core yMin] && $move_y <= [$core yMax]} {
        set chosen $move
        break
      }
    }
    lassign $chosen -> x y
  }
  set x [expr {max([$core xMin], min([$core xMax], $x))}]
  set y [expr {max([$core yMin], min([$core yMax], $y))}]
  return [list $x $y]
}

proc place_at {inst point} {
  $inst setLocation {*}[free_point [$inst getBlock] {*}$point]
  $inst setPlacementStatus PLACED
}
