# ============================================================================
# clock_levels_one_gate.tcl    Placed copy with one flop below its unit gate
# ============================================================================

set source_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/3_place.odb"}]
set case_odb   [expr {[info exists ::env(CASE_ODB)]   ? $::env(CASE_ODB)   : "build/checks/cases/clock_levels_one_gate.odb"}]

read_db $source_odb
set block [ord::get_db_block]
source flow/clock_trace.tcl

# The first flop below an entry gate moves to the net of the unit gate above that entry gate
set victim ""
foreach unit [net_loads [[$block findBTerm clk_core] getNet]] {
  set unit [$unit getInst]
  if {![is_gate $unit]} {
    continue
  }
  foreach entry [net_loads [gate_output $unit]] {
    set entry [$entry getInst]
    if {![is_gate $entry]} {
      continue
    }
    foreach iterm [net_loads [gate_output $entry]] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [$master isSequential]} {
        set victim $iterm
        break
      }
    }
    if {$victim ne ""} {
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  puts "no flop two gates below clk_core in $source_odb"
  exit 1
}
$victim disconnect
$victim connect [gate_output $unit]
puts "[[$victim getInst] getName]/CLK: moved below [$unit getName], one gate deep"

file mkdir [file dirname $case_odb]
write_db $case_odb

# The guard of the tree step must stop here with FLW-1062
source flow/clock_levels.tcl
