# ============================================================================
# cts_pre.tcl    Clock wires and bank clock pins before the tree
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
