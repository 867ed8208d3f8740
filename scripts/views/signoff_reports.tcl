# ============================================================================
# signoff_reports.tcl    Timing, power and IR reports of an rsm revision
# ============================================================================

package require json

set signoff $::env(VIEWS_SIGNOFF)
set odb     $::env(VIEWS_ODB)
set out     $::env(VIEWS_OUT)
set corners $::env(VIEWS_CORNERS)
set modes   $::env(VIEWS_MODES)

set signoff_corner [dict create slow SS typical TT fast FF]

proc fail {message} {
  puts stderr "views: $message"
  exit 1
}

proc copy {from to} {
  if {![file readable $from]} {
    fail "$from is missing"
  }
  file mkdir [file dirname $to]
  file copy -force $from $to
}

proc items {report check} {
  if {![dict exists $report checks $check]} {
    fail "the sign-off run has no $check check"
  }
  set found [dict create]
  foreach item [dict get $report checks $check items] {
    dict set found [dict get $item name] [list [dict get $item status] [dict get $item text]]
  }
  return $found
}

proc write_lines {file lines} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

if {![file readable $signoff/report.json]} {
  fail "$signoff/report.json is missing: run the sign-off of this revision first"
}
set report [json::json2dict [read [set channel [open $signoff/report.json]]]]
close $channel

# ----------------------------------------------------------------------------
# Same database
# ----------------------------------------------------------------------------

# The reports are taken over only from a sign-off run that read this very database.
set digest [lindex [exec sha256sum $odb] 0]
if {$digest ni [dict values [dict get $report inputs]]} {
  fail "the sign-off run in $signoff did not read $odb (sha256 $digest)"
}

set header [list \
  "Sign-off run   $signoff" \
  "Verdict        [dict get $report verdict]" \
  "Database       $odb" \
  "sha256         $digest" \
  ""]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set slack [items $report slack]
set lines $header
lappend lines [format "%-8s %-8s %-6s %-6s %10s %9s %9s  %s" Mode Corner Check Status "Slack ns" Missed Endpoints "Worst path"]
foreach mode $modes {
  foreach corner $corners {
    set name [dict get $signoff_corner $corner]
    foreach check {setup hold} {
      set key $check/$mode/$name
      if {![dict exists $slack $key]} {
        fail "the sign-off run has no slack item $key"
      }
      lassign [dict get $slack $key] status text
      if {![regexp {^(\S+) ns \([^)]*\), (.*?)(?:; (\d+) of (\d+) endpoints miss.*)?$} $text -> value path missed endpoints]} {
        fail "cannot read the slack item $key: $text"
      }
      if {$missed eq ""} {
        set missed 0
        set endpoints -
      }
      lappend lines [format "%-8s %-8s %-6s %-6s %10s %9s %9s  %s" $mode $corner $check $status $value $missed $endpoints $path]
      copy $signoff/timing/$mode/$name/$check.rpt $out/timing/${mode}_${corner}_$check.rpt
    }
  }
}
set timing_lines $lines

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set lines $header
dict for {name entry} [items $report power] {
  lappend lines [format "%-18s %-6s %s" $name {*}$entry]
}
lappend lines ""
dict for {name figure} [dict get $report checks power figures] {
  lappend lines [format "%-26s %12.4f" $name [dict get $figure value]]
}
lappend lines ""
foreach note [dict get $report checks power notes] {
  lappend lines "Note: $note"
}
write_lines $out/power/summary.txt $lines
copy $signoff/power/instances.tsv $out/power/instances.tsv

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

set lines $header
dict for {name entry} [items $report ir] {
  lappend lines [format "%-18s %-6s %s" $name {*}$entry]
}
lappend lines ""
foreach note [dict get $report checks ir notes] {
  lappend lines "Note: $note"
}
write_lines $out/ir/summary.txt $lines
foreach net {VDD VSS} {
  copy $signoff/ir/$net.log $out/ir/$net.rpt
  copy $signoff/ir/$net.voltage.csv $out/ir/$net.voltage.csv
}

# The timing summary comes last, because make takes it as the mark of the whole step.
write_lines $out/timing/summary.txt $timing_lines
