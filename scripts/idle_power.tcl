# ============================================================================
# idle_power.tcl    Idle standard-cell power against full load
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts [format "%-6s %s" FAIL $message]
  exit 1
}

# Each job is a log file and a command, run together with the shell and a time limit, and its exit
# status lands beside the log.
proc run_jobs {seconds jobs} {
  set script ""
  foreach {log command} $jobs {
    file delete -force $log $log.status
    append script "{ timeout $seconds $command > $log 2>&1; echo \$? > $log.status; } &\n"
  }
  append script "wait\n"
  if {[catch {exec sh -c $script} message]} {
    fail "jobs could not run: $message"
  }
  foreach {log command} $jobs {
    set channel [open $log.cmd w]
    puts $channel $command
    close $channel
  }
}

proc job_status {log} {
  if {![file readable $log.status]} {
    return -1
  }
  set channel [open $log.status]
  set status [string trim [read $channel]]
  close $channel
  return $status
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Unchanged files keep their time, so that the simulator is not rebuilt for them
proc update_file {path text} {
  if {![file exists $path] || [read_file $path] ne $text} {
    write_file $path $text
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set results   build/flow/results/asap7/rsm/base
set netlist   [lindex $argv 0]
if {$netlist eq ""} {
  set netlist [setting LAYOUT_NETLIST $results/6_final.v]
}
set spef      [setting LAYOUT_SPEF $results/6_final.spef]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform  $flow_home/platforms/asap7
set sdc       constraints/func.sdc
set probe     scripts/idle_power_probe.sv
set analysis  scripts/idle_power_sta.tcl

if {![file readable design.json] || ![file readable [info script]]} {
  fail "run from the project's root"
}

set limit_pct     15.0
set annotated_min 95.0
set threads       [setting IDLE_POWER_THREADS 4]

foreach file [list $netlist $sdc $probe $analysis design.json] {
  if {![file readable $file]} {
    fail "input $file is missing"
  }
}
if {$spef ne "none" && ![file readable $spef]} {
  fail "input $spef is missing (LAYOUT_SPEF=none runs without parasitics)"
}
foreach tool {yosys verilator openroad timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "tool $tool is not installed"
  }
}

set work [file join build power [file rootname [file tail $netlist]]]
file mkdir $work build/power/cells
puts "netlist    $netlist"
puts "parasitics [expr {$spef eq "none" ? "none, so wires carry no load and the figures are estimates" : $spef}]"
puts "work       $work"

# ----------------------------------------------------------------------------
# Bench from design.json
# ----------------------------------------------------------------------------

set design [read_file design.json]
if {![regexp {"bench"\s*:\s*\{[^\}]*?"files"\s*:\s*\[([^\]]*)\]} $design -> bench_list]} {
  fail "design.json names no bench files"
}
if {![regexp {"period_ns"\s*:\s*([0-9.]+)} $design -> period_ns]} {
  fail "design.json gives no clock period"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> rtl_list]} {
  fail "design.json names no RTL files"
}
set bench_files [regexp -all -inline {[^",\s]+} $bench_list]
set packages    [lsearch -all -inline -glob [regexp -all -inline {[^",\s]+} $rtl_list] *_pkg.sv]
set macro_files [glob macros/*.sv]
foreach file [concat $bench_files $packages $macro_files] {
  if {![file readable $file]} {
    fail "input $file is missing"
  }
}

# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------

# Typical libraries of every threshold flavour, so that any mix of flavours links
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "no single typical Liberty for $group $flavour under $platform/lib/NLDM"
    }
    lappend libraries [lindex $found 0]
  }
}

set liberty_models build/power/cells/liberty.v
if {![file exists $liberty_models]} {
  set script ""
  foreach library $libraries {
    append script "read_liberty -ignore_miss_func $library\n"
  }
  append script "rename -hide w:* i:* %d o:* %d\n"
  append script "write_verilog -noattr build/power/cells/liberty.raw.v\n"
  write_file build/power/cells/liberty.ys $script
  if {[catch {exec yosys -q -l build/power/cells/yosys.log -s build/power/cells/liberty.ys} message]} {
    fail "yosys could not read the Liberty files: [lindex [split $message \n] 0]"
  }

  # Each model is renamed, so that a wrapper of the cell's own name can hold the traced pins while
  # the model's inner nets stay out of the dump.
  set text [regsub -all -line {^module (\S+)\(} [read_file build/power/cells/liberty.raw.v] {module \1__liberty(}]
  append text "
module idle_power_clock_gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"
  write_file $liberty_models $text
}

# Ports of every modelled cell
set cell_ports [dict create]
set module ""
foreach line [split [read_file $liberty_models] \n] {
  if {[regexp {^module (\S+)__liberty\(} $line -> module]} {
    dict set cell_ports $module {}
  } elseif {$module ne "" && [regexp {^\s*(input|output)\s+(\S+);} $line -> direction port]} {
    dict lappend cell_ports $module "$direction $port"
  } elseif {[string match endmodule* $line]} {
    set module ""
  }
}

# Wrappers for the cells that the netlist uses. The clock gates have no function in Liberty, so
# they get a latch model, and cells that Liberty lacks must be physical ones without pins.
set netlist_text [read_file $netlist]
set used {}
foreach {match type} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $netlist_text] {
  if {$type ni {module input output inout wire reg assign}} {
    dict set used $type 1
  }
}
set wrappers ""
foreach type [lsort [dict keys $used]] {
  if {$type in {fakeram_256x128 fakeregfile_64x64}} {
    continue
  }
  if {[dict exists $cell_ports $type]} {
    set ports {}
    set connections {}
    foreach port [dict get $cell_ports $type] {
      lappend ports $port
      lappend connections ".[lindex $port 1]([lindex $port 1])"
    }
    append wrappers "module $type ([join $ports {, }]);\n  ${type}__liberty model ([join $connections {, }]);\nendmodule\n\n"
  } elseif {[regexp {^ICGx\w+_ASAP7_75t_\w+$} $type]} {
    append wrappers "module $type (input CLK, input ENA, input SE, output GCLK);\n"
    append wrappers "  idle_power_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n\n"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $type]} {
    append wrappers "module $type;\nendmodule\n\n"
  } else {
    fail "no model for cell $type of the netlist"
  }
}
update_file $work/cells.v $wrappers
puts "cells      [dict size $used] types in the netlist"

# ----------------------------------------------------------------------------
# Netlist copy for the simulator
# ----------------------------------------------------------------------------

# The simulator leaves names with a leading underscore out of the dump, and its option to keep them
# fails on the bench, so the copy renames them with a marker that the dump's header loses again.
set marker idlepower
if {[string first $marker $netlist_text] >= 0} {
  fail "the netlist already holds names with $marker"
}
set renamed {}
foreach line [split $netlist_text \n] {
  set copy  ""
  set start 0
  foreach span [regexp -all -inline -indices {\\\S+} $line] {
    lassign $span first last
    append copy [regsub -all {(^|[^A-Za-z0-9_$'])_} [string range $line $start [expr {$first - 1}]] "\\1${marker}_"]
    append copy [string range $line $first $last]
    set start [expr {$last + 1}]
  }
  append copy [regsub -all {(^|[^A-Za-z0-9_$'])_} [string range $line $start end] "\\1${marker}_"]
  lappend renamed $copy
}
update_file $work/netlist.v [join $renamed \n]
unset netlist_text renamed

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

set root [pwd]
update_file $work/trace.vlt "`verilator_config
tracing_off -file \"$root/$liberty_models\"
tracing_off -file \"$root/$probe\"
"

set sources [concat [list $work/trace.vlt $work/cells.v $liberty_models] $macro_files $packages \
             [list $work/netlist.v] $bench_files [list $probe]]

# The bench's main process is one coroutine of some 170,000 lines, which takes the compiler over
# twenty minutes at -O1, so the whole model is built at -O0.
set verilate [list verilator --binary --timing --trace-vcd --timescale 1ns/1ps \
              -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module rsm_tb \
              --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 2000 \
              -j $threads -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
              --Mdir $work/obj -o sim]
set stamp $verilate
foreach file $sources {
  lappend stamp $file [file size $file] [file mtime $file]
}
set simulator $work/obj/sim
if {![file exists $simulator] || ![file exists $work/build.stamp] || [read_file $work/build.stamp] ne $stamp} {
  puts "build      Verilator, $threads threads"
  file delete -force $work/obj $work/build.stamp
  set started [clock seconds]
  run_jobs 3600 [list $work/build.log "[join [lmap word $verilate {format '%s' $word}]] [join $sources]"]
  if {[job_status $work/build.log] != 0 || ![file exists $simulator]} {
    fail "Verilator build failed, see $work/build.log"
  }
  write_file $work/build.stamp $stamp
  puts "build      [expr {[clock seconds] - $started}] s"
}

# ----------------------------------------------------------------------------
# Whole runs, for the verdict and the windows
# ----------------------------------------------------------------------------

# Each run's window is the one that the bench prints for power. The idle window holds the 20,000
# quiet cycles after configuration. The workload window runs from the end of configuration through
# the backlog case and the sustained feed until egress has drained.
set windows {
  idle     {idle_start_ns idle_end_ns}
  workload {load_start_ns load_end_ns}
}
set plusargs [list +verilator+seed+1 +period_ns=$period_ns]

set jobs {}
foreach {run figures} $windows {
  lappend jobs $work/$run.log "$simulator [join $plusargs] +test=$run"
}
set started [clock seconds]
run_jobs 1800 $jobs
puts "simulate   [expr {[clock seconds] - $started}] s for the whole runs"

set window [dict create]
foreach {run figures} $windows {
  set log  $work/$run.log
  set text [read_file $log]
  if {[job_status $log] != 0 || ![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
    fail "run $run did not finish with BENCH PASS on the netlist, see $log"
  }
  set bounds {}
  foreach figure $figures {
    if {![regexp -line "^FIGURE $figure (\[0-9.\]+)" $text -> value]} {
      fail "run $run printed no $figure, see $log"
    }
    lappend bounds $value
  }
  if {[lindex $bounds 1] <= [lindex $bounds 0]} {
    fail "run $run has an empty window $bounds"
  }
  dict set window $run $bounds
}

# ----------------------------------------------------------------------------
# Activity over each window
# ----------------------------------------------------------------------------

set jobs {}
foreach {run figures} $windows {
  lassign [dict get $window $run] from to
  file delete -force $work/$run.vcd $work/$run.raw.vcd
  lappend jobs $work/$run.dump.log \
    "$simulator [join $plusargs] +test=$run +power_from_ns=$from +power_to_ns=$to +power_dump=$work/$run.raw.vcd"
}
set started [clock seconds]
run_jobs 1800 $jobs
puts "simulate   [expr {[clock seconds] - $started}] s for the dumps"

foreach {run figures} $windows {
  set log  $work/$run.dump.log
  set text [read_file $log]
  if {[job_status $log] != 0 || ![regexp -line {^POWER WINDOW } $text] || [regexp -line {^BENCH FAIL} $text]} {
    fail "run $run did not reach the end of its window, see $log"
  }
  if {![file exists $work/$run.raw.vcd] || [file size $work/$run.raw.vcd] == 0} {
    fail "run $run wrote no activity to $work/$run.raw.vcd"
  }

  # Original names in the header
  set input  [open $work/$run.raw.vcd]
  set output [open $work/$run.vcd w]
  while {[gets $input line] >= 0} {
    puts $output [regsub -all " ${marker}_" $line " _"]
    if {[string match {$enddefinitions*} $line]} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
  file delete $work/$run.raw.vcd
}

# ----------------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------------

set lefs [concat [list $platform/lef/asap7_tech_1x_201209.lef] \
          [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef] \
          [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef]]
set env(POWER_NETLIST)   $netlist
set env(POWER_SPEF)      $spef
set env(POWER_SDC)       $sdc
set env(POWER_LEFS)      $lefs
set env(POWER_LIBERTY)   [concat $libraries [list $platform/lib/NLDM/fakeram_256x128.lib \
                                                  $platform/lib/NLDM/fakeregfile_64x64.lib]]
set env(POWER_MACROS)    {fakeram_256x128 fakeregfile_64x64}
set env(POWER_SCOPE)     [setting IDLE_POWER_SCOPE rsm_tb/dut]

set jobs {}
foreach {run figures} $windows {
  lappend jobs $work/$run.power.log \
    "env POWER_VCD=$work/$run.vcd openroad -no_init -no_splash -threads 1 -exit $analysis"
}
set started [clock seconds]
run_jobs 3600 $jobs
puts "power      [expr {[clock seconds] - $started}] s"

set power [dict create]
foreach {run figures} $windows {
  set log  $work/$run.power.log
  set text [read_file $log]
  if {[job_status $log] != 0} {
    fail "power of run $run failed, see $log"
  }
  foreach key {pins annotated total_mw macro_mw macros cell_mw sequential_mw combinational_mw clock_mw leakage_mw
               trunk_cells trunk_mw open_cells open_mw macro_buffers_cells macro_buffers_mw units_cells units_mw
               registers_cells registers_mw other_cells other_mw unit_gates open_gates} {
    if {![regexp -line "^POWER $key\\s+(\[-0-9.eE+\]+)$" $text -> value]} {
      fail "power of run $run gave no $key, see $log"
    }
    dict set power $run $key $value
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
puts [format "%-9s %-19s %10s %9s %9s %9s %9s %9s %9s %9s" \
  run "window ns" annotated "total mW" "macro mW" "cell mW" "seq mW" "comb mW" "clock mW" "leak mW"]
foreach {run figures} $windows {
  set figure [dict get $power $run]
  lassign [dict get $window $run] from to
  puts [format "%-9s %-19s %9.2f%% %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $run "$from - $to" \
    [expr {100.0 * [dict get $figure annotated] / [dict get $figure pins]}] \
    [dict get $figure total_mw] [dict get $figure macro_mw] [dict get $figure cell_mw] \
    [dict get $figure sequential_mw] [dict get $figure combinational_mw] [dict get $figure clock_mw] \
    [dict get $figure leakage_mw]]
}
puts ""

# Parts of the standard-cell power by the clock tree
set parts {
  trunk         "trunk to the unit gates"
  open          "always-open group"
  macro_buffers "macro clock buffers"
  units         "unit gates and below"
  registers     "registers"
  other         "other cells"
}
puts "Standard-cell power by part of the clk_core tree, typical corner ([dict get $power idle unit_gates] gated and\
[dict get $power idle open_gates] always-open first gates)"
puts [format "%-26s %7s %11s %11s" part cells "idle mW" "load mW"]
foreach {part title} $parts {
  puts [format "%-26s %7d %11.3f %11.3f" $title [dict get $power idle ${part}_cells] \
    [dict get $power idle ${part}_mw] [dict get $power workload ${part}_mw]]
}
set sums [lmap run {idle workload} {
  tcl::mathop::+ {*}[lmap {part title} $parts {dict get $power $run ${part}_mw}]
}]
puts [format "%-26s %7s %11.3f %11.3f" "sum of the parts" "" {*}$sums]
puts "The trunk holds the first always-open cells, and a macro clock buffer drives only macro clock pins."
puts ""

set failures 0
foreach {run figures} $windows {
  set figure [dict get $power $run]
  set share  [expr {100.0 * [dict get $figure annotated] / [dict get $figure pins]}]
  set passed [expr {$share >= $annotated_min}]
  incr failures [expr {!$passed}]
  puts [format "%-6s %-22s %.2f%% of %d pins annotated (at least %.0f%%)" [expr {$passed ? "PASS" : "FAIL"}] \
    "activity $run" $share [dict get $figure pins] $annotated_min]

  # Sixteen payload banks and three two-port macros
  if {[dict get $figure macros] != 19} {
    incr failures
    puts [format "%-6s %-22s %d macro instances found, 19 expected" FAIL "macros $run" [dict get $figure macros]]
  }
}

# The parts must account for the standard-cell power, or an instance was left out
foreach {run figures} $windows sum $sums {
  set cell_mw [dict get $power $run cell_mw]
  if {abs($sum - $cell_mw) > 0.01 * $cell_mw} {
    incr failures
    puts [format "%-6s %-22s the parts add up to %.3f mW of %.3f mW" FAIL "parts $run" $sum $cell_mw]
  }
}

set idle_budget_mw 0.75
set tree_mw [expr {[dict get $power idle trunk_mw] + [dict get $power idle open_mw] + [dict get $power idle macro_buffers_mw]}]
set passed  [expr {$tree_mw <= $idle_budget_mw}]
incr failures [expr {!$passed}]
puts [format "%-6s %-22s %.3f mW idle in the trunk, the always-open group and the macro clock buffers (at most %.2f mW)" \
  [expr {$passed ? "PASS" : "FAIL"}] "idle clock tree" $tree_mw $idle_budget_mw]

set idle_mw [dict get $power idle cell_mw]
set load_mw [dict get $power workload cell_mw]
if {$load_mw <= 0.0} {
  fail "full-load standard-cell power is $load_mw mW"
}
set ratio  [expr {100.0 * $idle_mw / $load_mw}]
set passed [expr {$ratio <= $limit_pct}]
incr failures [expr {!$passed}]
puts [format "%-6s %-22s %.3f mW idle, %.3f mW full load, %.2f%% (at most %.0f%%)" \
  [expr {$passed ? "PASS" : "FAIL"}] "idle standard-cell" $idle_mw $load_mw $ratio $limit_pct]
if {$spef eq "none"} {
  puts "note: no parasitics were read, so wires carry no load"
}

exit [expr {$failures > 0}]
