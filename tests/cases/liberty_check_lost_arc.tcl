# ============================================================================
# liberty_check_lost_arc.tcl    Views copy with one model arc removed
# ============================================================================

set source_out [expr {[info exists ::env(VIEWS_OUT)]   ? $::env(VIEWS_OUT)   : "build/views/base"}]
set case_out   [expr {[info exists ::env(CASE_OUT)]    ? $::env(CASE_OUT)    : "build/views/cases/lost_arc"}]
set corners    [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : "slow typical fast"}]
set pin        [expr {[info exists ::env(CASE_PIN)]    ? $::env(CASE_PIN)    : "out_tvalid"}]
set arc        [expr {[info exists ::env(CASE_ARC)]    ? $::env(CASE_ARC)    : "rising_edge"}]
set corner     [expr {[info exists ::env(CASE_CORNER)] ? $::env(CASE_CORNER) : "fast"}]

# Index just past the brace that closes the group opened at index start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set at [string first "\{" $text $start]} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [expr {$at + 1}]
        }
      }
    }
  }
  error "unbalanced group at $start"
}

file mkdir $case_out/lib $case_out/netlist
file copy -force $source_out/netlist/rsm.v $case_out/netlist/rsm.v

# Every model is copied, and in the chosen corner's the pin loses its timing group of the chosen type
foreach model $corners {
  set channel [open $source_out/lib/rsm_$model.lib]
  set text [read $channel]
  close $channel

  if {$model eq $corner} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      puts "no pin $pin in the $model model of $source_out"
      exit 1
    }
    set end [group_end $text $start]
    set removed 0
    set at $start
    while {[set timing [string first "timing()" $text $at]] >= 0 && $timing < $end} {
      set stop [group_end $text $timing]
      if {[regexp "timing_type\\s*:\\s*$arc\\s*;" [string range $text $timing $stop]]} {
        set text [string replace $text $timing [expr {$stop - 1}] ""]
        incr removed
        break
      }
      set at $stop
    }
    if {!$removed} {
      puts "$pin has no $arc arc in the $model model of $source_out"
      exit 1
    }
  }

  set channel [open $case_out/lib/rsm_$model.lib w]
  puts -nonewline $channel $text
  close $channel
}
puts "$case_out holds the models of $source_out, with the $arc arc of $pin removed at $corner"
