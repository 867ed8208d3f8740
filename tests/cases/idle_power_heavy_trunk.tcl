# ============================================================================
# idle_power_heavy_trunk.tcl    Netlist copy with extra loads on the clock trunk
# ============================================================================

set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/flow/results/asap7/rsm/base/6_final.v"}]
set copy    [expr {[info exists ::env(CASE_NETLIST)]   ? $::env(CASE_NETLIST)   : "build/power/cases/rsm_heavy_trunk.v"}]
set clock   [expr {[info exists ::env(CASE_CLOCK)]     ? $::env(CASE_CLOCK)     : "clk_core"}]
set count   [expr {[info exists ::env(CASE_LOADS)]     ? $::env(CASE_LOADS)     : 100}]

set channel [open $netlist]
set text [read $channel]
close $channel

# Buffers, inverters and clock gates with the nets on their pins
set loads [dict create]
set start 0
while {[regexp -indices -start $start {(?:^|\n)\s*((?:BUF|HB|INV|CKINV|ICG)\w+_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);} \
          $text match type name ports]} {
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)} [string range $text {*}$ports]] {
    dict set pins $pin $net
  }
  set input [expr {[dict exists $pins CLK] ? "CLK" : "A"}]
  if {[dict exists $pins $input]} {
    dict lappend loads [dict get $pins $input] $pins
  }
  set start [expr {[lindex $match 1] + 1}]
}

# Trunk nets: from the clock port through buffers and inverters down to the first gates
set trunk [list]
set queue [list $clock]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend trunk $net
  if {![dict exists $loads $net]} {
    continue
  }
  foreach pins [dict get $loads $net] {
    if {[dict exists $pins A] && [dict exists $pins Y]} {
      lappend queue [dict get $pins Y]
    }
  }
}

# Large buffers with open outputs hang on the trunk nets in turn. Each one switches with the clock
# and adds the same power whatever the tree, and no register sees a change.
set extra ""
for {set index 0} {$index < $count} {incr index} {
  set net [lindex $trunk [expr {$index % [llength $trunk]}]]
  append extra "  BUFx24_ASAP7_75t_L case_trunk_load_$index (.A($net ), .Y());\n"
}
set end [string last endmodule $text]
if {$end < 0} {
  puts "no endmodule in $netlist"
  exit 1
}

file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel "[string range $text 0 [expr {$end - 1}]]$extra[string range $text $end end]"
close $channel
puts "$copy holds $netlist with $count BUFx24 loads on [llength $trunk] trunk nets of $clock"
