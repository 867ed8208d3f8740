# ============================================================================
# vt_share.tcl    SLVT share of the standard cells of rsm
# ============================================================================

set layout_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set slvt_limit 28.0

if {![file readable $layout_odb]} {
  puts "FAIL   input    $layout_odb is missing"
  exit 1
}
read_db $layout_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

# Fill, tap and decap cells carry no logic and are left out. Tie cells, clock buffers and spare cells count.
set flavours  {L LVT R RVT SL SLVT}
set cells     [dict create L 0 R 0 SL 0]
set areas     [dict create L 0.0 R 0.0 SL 0.0]
set skipped   [dict create]
set unknown   [dict create]
set macros    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $name -> kind]} {
    dict incr skipped [dict get {FILLER fill FILLERxp5 fill TAPCELL tap DECAP decap} $kind]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr unknown $name
    continue
  }
  dict incr cells $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set total      [tcl::mathop::+ {*}[dict values $cells]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]

puts "VT share of $layout_odb"
puts "Counted:  standard-cell instances, spare, tie and clock cells included"
set left_out [list "$macros macros"]
dict for {kind count} $skipped {
  lappend left_out "$count $kind cells"
}
puts "Left out: [join $left_out {, }]"
puts ""
puts [format "%-8s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach {flavour label} $flavours {
  set count [dict get $cells $flavour]
  set area  [dict get $areas $flavour]
  puts [format "%-8s %8d %7.2f%% %12.1f %7.2f%%" $label $count \
          [expr {$total ? 100.0 * $count / $total : 0.0}] $area [expr {$total_area > 0 ? 100.0 * $area / $total_area : 0.0}]]
}
puts [format "%-8s %8d %8s %12.1f" total $total "" $total_area]
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures 0
if {[dict size $unknown]} {
  puts "FAIL   [tcl::mathop::+ {*}[dict values $unknown]] cells of no known flavour: [join [lrange [dict keys $unknown] 0 4] {, }]"
  incr failures
}
if {$total == 0} {
  puts "FAIL   no standard cell found"
  incr failures
} else {
  set share [expr {100.0 * [dict get $cells SL] / $total}]
  set passed [expr {$share <= $slvt_limit}]
  puts [format "%-6s SLVT share %.2f%% of cells, limit %.0f%%" [expr {$passed ? "PASS" : "FAIL"}] $share $slvt_limit]
  if {!$passed} {
    incr failures
  }
}

if {$failures} {
  puts "VT SHARE CHECK FAILED"
  exit 1
}
puts "VT SHARE CHECK PASSED"
