# ============================================================================
# clock_tree_open_sink.tcl    Clock tree copy with one flop clock pin open
# ============================================================================

set source_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set case_odb   [expr {[info exists ::env(CASE_ODB)]   ? $::env(CASE_ODB)   : "build/checks/cases/clock_tree_open_sink.odb"}]

read_db $source_odb
set block [ord::get_db_block]

# First scan flop behind a clock gate, so that the shift mode needs the edge through the gate too
set victim ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [string match *gated_clk* [$net getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no scan flop behind a clock gate in $source_odb"
}

# The pin leaves its net, and the SPEF of the source still fits every other pin
set net [[$victim findITerm CLK] getNet]
[$victim findITerm CLK] disconnect
puts "[$victim getName]/CLK: disconnected from [$net getName]"

file mkdir [file dirname $case_odb]
write_db $case_odb
