# ============================================================================
# clock_tree_slow_leaf.tcl    Clock tree copy with one leaf branch made slow
# ============================================================================

set source_odb [expr {[info exists ::env(LAYOUT_ODB)]  ? $::env(LAYOUT_ODB)  : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set case_odb   [expr {[info exists ::env(CASE_ODB)]    ? $::env(CASE_ODB)    : "build/checks/cases/clock_tree_slow_leaf.odb"}]
set clock_port [expr {[info exists ::env(CASE_CLOCK)]  ? $::env(CASE_CLOCK)  : "clk_core"}]

read_db $source_odb
set block [ord::get_db_block]
set slow  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock port above a buffer, through buffers and clock gates
proc root_of {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver_of $net]
    if {$inst eq "" || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      return ""
    }
  }
  return ""
}

# Leaf buffer of the clock with the most flop clock pins
set best  ""
set sinks 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  if {$count > $sinks && [root_of $driver] eq $clock_port} {
    set best  $driver
    set sinks $count
  }
}
if {$best eq ""} {
  error "no buffer of $clock_port drives a flop clock pin in $source_odb"
}

# The leaf and the buffer that drives it become hold buffers. They keep their pins and nets, so the SPEF
# of the source still applies.
set parent [driver_of [[$best findITerm A] getNet]]
foreach inst [list $best $parent] {
  if {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    puts "[$inst getName]: [[$inst getMaster] getName] becomes [$slow getName]"
    $inst swapMaster $slow
  }
}
puts "the branch clocks $sinks flops of $clock_port through [$best getName]"

file mkdir [file dirname $case_odb]
write_db $case_odb
