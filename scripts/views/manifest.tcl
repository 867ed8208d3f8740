# ============================================================================
# manifest.tcl    Manifest of the rsm hand-off views
# ============================================================================

set out     $::env(VIEWS_OUT)
set results $::env(VIEWS_RESULTS)
set signoff $::env(VIEWS_SIGNOFF)
set corners $::env(VIEWS_CORNERS)
set modes   $::env(VIEWS_MODES)
set spares  $::env(VIEWS_SPARE_MAPS)

set entries [list]

proc view {path corner mode text} {
  lappend ::entries [list $path $corner $mode $text]
}

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

view gds/rsm.gds      - - "layout, copy of $results/6_final.gds"
view lef/rsm.lef      - - "abstract, pins and M1 to M7 obstructions, VDD and VSS on M8 and M9"
view netlist/rsm.v    - - "final netlist, copy of $results/6_final.v"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

foreach corner $corners {
  view lib/rsm_$corner.lib   $corner func "timing model, views.sdc without port drivers"
  view spef/rsm_$corner.spef $corner -    "parasitics extracted from $results/6_final.odb"
}
view lib/clock_to_output.txt [join $corners ,] func "clock-to-output of each model at 4 fF"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

foreach mode $modes {
  view sdc/$mode.sdc - $mode "mode constraints, read from the block's root"
}
view sdc/common.sdc  - [join $modes ,] "port groups, loads and derates sourced by each mode"
view sdc/6_final.sdc - func "constraints as the layout flow wrote them, scan_en left free"

# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

view timing/summary.txt [join $corners ,] [join $modes ,] "setup and hold of each mode and corner, from $signoff"
foreach mode $modes {
  foreach corner $corners {
    view timing/${mode}_${corner}_setup.rpt $corner $mode "worst setup paths, from $signoff"
    view timing/${mode}_${corner}_hold.rpt  $corner $mode "worst hold paths, from $signoff"
  }
}
view power/summary.txt   typical func "power of the workload run, from $signoff"
view power/instances.tsv typical func "power of each instance, from $signoff"
view ir/summary.txt      typical func "static IR drop of each rail, from $signoff"
foreach net {VDD VSS} {
  view ir/$net.rpt         typical func "IR report of $net, from $signoff"
  view ir/$net.voltage.csv typical func "voltage at each $net pin, from $signoff"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

foreach map $spares {
  view spare/[file tail [file dirname $map]]_[file tail $map] - - "spare-cell map, copy of $map"
}

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

set missing 0
set lines [list [format "%-32s %-16s %-20s %-20s %s" View sha256 Corner Mode Content]]
foreach entry $entries {
  lassign $entry path corner mode text
  if {![file exists $out/$path] || [file size $out/$path] == 0} {
    puts stderr "views: $out/$path is missing or empty"
    incr missing
    continue
  }
  set digest [string range [lindex [exec sha256sum $out/$path] 0] 0 15]
  lappend lines [format "%-32s %-16s %-20s %-20s %s" $path $digest $corner $mode $text]
}
if {$missing} {
  exit 1
}

set channel [open $out/MANIFEST w]
puts $channel [join $lines \n]
close $channel
puts "views: [llength $entries] views listed in $out/MANIFEST"
