# ============================================================================
# clock_tree_skipped_gate.tcl    Clock tree copy with one flop above its gate
# ============================================================================

set source_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set case_odb   [expr {[info exists ::env(CASE_ODB)]   ? $::env(CASE_ODB)   : "build/checks/cases/clock_tree_skipped_gate.odb"}]
set clock_port [expr {[info exists ::env(CASE_CLOCK)] ? $::env(CASE_CLOCK) : "clk_core"}]

read_db $source_odb
set block [ord::get_db_block]

# Nets below the clock port through buffers and gates, each with the net that feeds its nearest gate
set root   [[$block findBTerm $clock_port] getNet]
set queue  [list [list $root ""]]
set victim ""
while {[llength $queue] && $victim eq ""} {
  set queue [lassign $queue entry]
  lassign $entry net above
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend queue [list [[$inst findITerm GCLK] getNet] $net]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $above]
    } elseif {[string match SDF* $master] && $above ne ""} {
      set victim $iterm
      set target $above
      break
    }
  }
}
if {$victim eq ""} {
  error "no flop of $clock_port below a clock gate in $source_odb"
}

# The flop leaves its gated net for the net above the gate. The SPEF of the source still fits every
# other pin, and the moved pin is timed with no wire of its own.
set from [$victim getNet]
$victim disconnect
$victim connect $target
puts "[[$victim getInst] getName]/CLK: moved from [$from getName] to [$target getName], one gate higher"

file mkdir [file dirname $case_odb]
write_db $case_odb
