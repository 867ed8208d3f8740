# ============================================================================
# idle_power_open_gates.tcl    Netlist copy with its clock gates held open
# ============================================================================

set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/flow/results/asap7/rsm/base/6_final.v"}]
set copy    [expr {[info exists ::env(CASE_NETLIST)]   ? $::env(CASE_NETLIST)   : "build/power/cases/rsm_open_gates.v"}]
set gates   [expr {[info exists ::env(CASE_GATES)]     ? $::env(CASE_GATES)     : "*unit*"}]

set channel [open $netlist]
set text [read $channel]
close $channel

# Every clock gate whose instance matches CASE_GATES gets its enable tied high. The unit gates are
# the default because the registers below them keep their own enables, so the bench still passes,
# whereas the lower gates act as write enables.
set result ""
set start  0
set opened 0
while {[regexp -indices -start $start {ICGx\w+_ASAP7_75t_\w+\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);} $text match name ports]} {
  set instance [string trimleft [string range $text {*}$name] \\]
  set body     [string range $text {*}$ports]
  if {[string match $gates $instance]} {
    set body [regsub {\.ENA\s*\([^)]*\)} $body {.ENA(1'b1)}]
    incr opened
  }
  append result [string range $text $start [expr {[lindex $ports 0] - 1}]] $body
  set start [expr {[lindex $ports 1] + 1}]
}
append result [string range $text $start end]

if {$opened == 0} {
  puts "no clock gate of $netlist matches $gates"
  exit 1
}
file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel $result
close $channel
puts "$copy holds $netlist with $opened clock gates open"
