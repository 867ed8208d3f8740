# ============================================================================
# clock_tree_slow_level.tcl    Clock tree copy with one gate level made slow
# ============================================================================

set source_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set case_odb   [expr {[info exists ::env(CASE_ODB)]   ? $::env(CASE_ODB)   : "build/checks/cases/clock_tree_slow_level.odb"}]
set clock_port [expr {[info exists ::env(CASE_CLOCK)] ? $::env(CASE_CLOCK) : "clk_core"}]
set depth      [expr {[info exists ::env(CASE_DEPTH)] ? $::env(CASE_DEPTH) : 2}]

read_db $source_odb
set block [ord::get_db_block]
set slow  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

# Buffers below the clock port, each with the number of gates above it and the buffer that drives it.
# CASE_DEPTH picks the level: 0 gates above is the trunk, 1 lies between the unit and entry gates and 2
# below the entry gates.
set root    [[$block findBTerm $clock_port] getNet]
set queue   [list [list $root 0 ""]]
set parents [dict create]
set best    ""
set loads   0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net above parent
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
      lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$above + 1}] ""]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend queue [list $output $above $inst]
      dict set parents [$inst getName] $parent
      set count [llength [$output getITerms]]
      if {$above == $depth && [regexp {^(BUF|HB)} $master] && $count > $loads} {
        set best  $inst
        set loads $count
      }
    }
  }
}
if {$best eq ""} {
  error "no buffer of $clock_port lies $depth gates deep in $source_odb"
}

# The buffer with the most loads at that depth and the buffer that drives it become hold buffers. They
# keep their pins and nets, so the SPEF of the source still applies.
set parent [dict get $parents [$best getName]]
foreach inst [list $best $parent] {
  if {$inst ne "" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    puts "[$inst getName]: [[$inst getMaster] getName] becomes [$slow getName]"
    $inst swapMaster $slow
  }
}
puts "the slowed branch drives [expr {$loads - 1}] pins $depth gates below $clock_port"

file mkdir [file dirname $case_odb]
write_db $case_odb
