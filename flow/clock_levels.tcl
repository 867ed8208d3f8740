# ============================================================================
# clock_levels.tcl    Bank pins off the tree and the gate depth guard
# ============================================================================

set block [ord::get_db_block]
set root  [[$block findBTerm clk_core] getNet]

# ----------------------------------------------------------------------------
# Banks off the tree
# ----------------------------------------------------------------------------

# The bank clock pins leave their group gate's net while the gate levels are split, and come back below the
# group gate's copies once those exist.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm  [$inst findITerm clk]
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || ![is_gate [$driver getInst]] || [[[$driver getInst] findITerm CLK] getNet] ne $root} {
    utl::error FLW 950 "bank [$inst getName] is not clocked by a group gate on clk_core"
  }
  lappend ::bank_clock_pins [list [$inst getName] [[$driver getInst] getName]]
  $iterm disconnect
}
utl::info FLW 951 "[llength $::bank_clock_pins] bank clock pins taken off their group gates"

# ----------------------------------------------------------------------------
# Gate levels
# ----------------------------------------------------------------------------

# Every clk_core register must sit exactly two clock gates below the port, so that equal depth comes from
# the netlist. A cell in the wrong level stops the flow.
set units {}
foreach iterm [net_loads $root] {
  set inst [$iterm getInst]
  if {![is_gate $inst]} {
    utl::error FLW 1061 "[$inst getName] ([[$inst getMaster] getName]) hangs on clk_core without a clock gate"
  }
  lappend units $inst
}

set entries {}
set register_count 0
foreach unit $units {
  foreach iterm [net_loads [gate_output $unit]] {
    set inst [$iterm getInst]
    if {![is_gate $inst]} {
      utl::error FLW 1062 "[$inst getName] is one clock gate deep, below [$unit getName]"
    }
    lappend entries $inst
  }
}
foreach entry $entries {
  foreach iterm [net_loads [gate_output $entry]] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      utl::error FLW 1063 "[$inst getName] is a third clock gate, below [$entry getName]"
    }
    if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
      utl::error FLW 1064 "[$inst getName] ([[$inst getMaster] getName]) is neither a register nor a macro, below [$entry getName]"
    }
    incr register_count
  }
}
utl::info FLW 1065 "clk_core: [llength $units] unit gates, [llength $entries] entry gates, $register_count clock pins below them"
