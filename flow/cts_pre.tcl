# ============================================================================
# cts_pre.tcl    Clock wires, gate level and bank pins before the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, the M2/M3 value. The tree's trunks run on M5 (19 ohm/um),
# so the tree builder sizes and spaces its buffers for that layer.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Banks off the register tree
# ----------------------------------------------------------------------------

# The sixteen banks sit far from the registers they exchange data with, and a tree builder puts them on a
# separate macro tree that it balances against the registers' only coarsely. They leave the tree here and
# are hung on it after it is built, one buffer level above the registers next to them.
source flow/clock_trace.tcl

set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set port [clock_port $iterm 0]
  if {$port eq ""} {
    utl::error FLW 950 "bank [$inst getName] is not clocked straight from a clock port"
  }
  lappend ::bank_clock_pins [list [$inst getName] $port]
  $iterm disconnect
}
utl::info FLW 951 "[llength $::bank_clock_pins] bank clock pins taken off the clock net"

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# A gate that clocks more registers than a few leaves hold gets a subtree two or three levels deeper than
# the others, which put the 200 to 310 register groups of the line buffers and egress 80 ps behind the rest
# (CTS study on the frozen RTL). Such a gate is cloned, each clone with the original's enable and test
# enable and a share of its registers in one place. Every clone is a trunk sink that runs in idle: run
# 05's limit of 24 made 418 clones, and the trunk that fed them drew 2.85 mW of the 6.65 mW idle power.
# At 48 the subtrees differ by a level at most, which the gate-level balance takes up after the gates.
set gate_limit 48

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Splits pins into groups of at most limit, halving along the longer side of their spread
proc split_pins {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set points {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_pins [lrange $sorted $half end] $limit]]
}

set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads [register_loads $output]
  if {[llength $loads] <= $gate_limit} {
    continue
  }
  set groups [split_pins $loads $gate_limit]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name  [$gate getName]_clone_$index
    set clone [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 962 "$clones clock gate clones, every gate clocking at most $gate_limit registers"

# ----------------------------------------------------------------------------
# Gate level for ungated registers
# ----------------------------------------------------------------------------

# Every clk_core register but a few sits below one of the 400 unit and entry clock gates. The others (reset
# synchronizers, prescaler, arrival stamp, spare flops) are grouped by 50 um square behind a BUFx2, which
# stands at the gates' level, so that the builder finds a gate above every register and gives gated and
# ungated registers the same depth.
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tile  [expr {round(50.0 * $dbu)}]
set level_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

foreach port {clk_core clk_ring} {
  set root  [[$block findBTerm $port] getNet]
  set groups [dict create]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}] $iterm
  }

  dict for {key pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set name   [string map {, _} "clk_level_${port}_$key"]
    set buffer [odb::dbInst_create $block $level_master $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 955 "[dict size $groups] gate-level buffers for the ungated registers of $port"
}
global_connect
