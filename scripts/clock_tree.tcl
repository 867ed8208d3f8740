# ============================================================================
# clock_tree.tcl    Skew, insertion delay and clock slew of rsm
# ============================================================================

set layout_odb  [expr {[info exists ::env(LAYOUT_ODB)]  ? $::env(LAYOUT_ODB)  : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set layout_spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : "build/flow/results/asap7/rsm/base/6_final.spef"}]
set log_dir     [expr {[info exists ::env(CLOCK_TREE_LOGS)] ? $::env(CLOCK_TREE_LOGS) : "build/checks/clock_tree"}]

set modes       {func shift capture}
set clocks      {clk_core clk_ring}
set skew_limit  80.0
set delay_limit 350.0

# ----------------------------------------------------------------------------
# Session of one mode at one corner
# ----------------------------------------------------------------------------

# Every mode and corner is timed in its own openroad session, because the SDC of one mode cannot be replaced
# by the next in a session: the port delays that reference a register pin cannot be unset.
if {[info exists ::env(CLOCK_TREE_MODE)]} {
  set mode   $::env(CLOCK_TREE_MODE)
  set corner $::env(CLOCK_TREE_CORNER)

  read_db $layout_odb
  set block [ord::get_db_block]

  set flavours [dict create]
  set macro_insts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macro_insts [$inst getName] 1
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict set flavours $flavour 1
    }
  }

  set nldm     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process  [dict get {slow SS fast FF} $corner]
  set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
  set libraries [list]
  foreach flavour [dict keys $flavours] {
    foreach family $families {
      lappend libraries $nldm/asap7sc7p5t_[format $family [dict get {L LVT R RVT SL SLVT} $flavour] $process]
    }
  }
  lappend libraries $nldm/fakeram_256x128.lib $nldm/fakeregfile_64x64.lib

  # The first Liberty read sets the units of the SDC. The macro views are in ns and the constraints in ps,
  # so the macros must come last.
  foreach library $libraries {
    read_liberty $library
  }
  if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "time unit is [sta::unit_scale time] s, not ps"
  }
  puts [list CLOCK_TREE liberty $corner [join [lsort [dict keys $flavours]] ,]]

  if {$layout_spef eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $layout_spef
  }

  # Record every slew limit that the SDC puts on clock paths, as set_max_transition passes it on
  set clock_slew_limits [list]
  rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_as_read
  proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
      lappend ::clock_slew_limits [list [sta::get_name $clock] $transition [sta::time_sta_ui $slew]]
    }
    ::sta::set_slew_limit_clk_as_read $clock $transition $path_type $min_max $slew
  }

  # The layout flow sets FLOW_SCAN_ENABLE_FREE to leave scan_en free in func mode. Sign-off holds it low,
  # so the variable is cleared before the SDC is read.
  unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
  read_sdc constraints/$mode.sdc

  # Role of a library cell in the tree, from its timing arcs: a clock gate has a combinational arc from
  # the pin that its setup checks start from
  set roles [dict create]
  proc cell_role {cell} {
    global roles
    set name [$cell name]
    if {[dict exists $roles $name]} {
      return [dict get $roles $name]
    }
    set role [list other {} {} {}]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set ports [dict create input {} output {}]
      set iterator [$cell liberty_port_iterator]
      while {[$iterator has_next]} {
        set port [$iterator next]
        dict lappend ports [get_property $port direction] [$port bus_name]
      }
      $iterator finish
      set role [list buffer [lindex [dict get $ports input] 0] [lindex [dict get $ports output] 0] {}]
    } else {
      set arcs [dict create]
      foreach arc_set [$cell timing_arc_sets] {
        dict lappend arcs [$arc_set role] [list [[$arc_set from] bus_name] [[$arc_set to] bus_name]]
      }
      set checked [lsort -unique [lmap arc [expr {[dict exists $arcs setup] ? [dict get $arcs setup] : {}}] {lindex $arc 0}]]
      foreach kind {{Reg Clk to Q} {Latch En to Q}} {
        if {[dict exists $arcs $kind]} {
          set role [list register [lindex [dict get $arcs $kind] 0 0] {} {}]
        }
      }
      if {[lindex $role 0] eq "other" && [dict exists $arcs combinational]} {
        foreach arc [dict get $arcs combinational] {
          lassign $arc from to
          if {$from in $checked} {
            set enables [list]
            foreach check [dict get $arcs setup] {
              if {[lindex $check 0] eq $from} {
                lappend enables [lindex $check 1]
              }
            }
            set role [list gate $from $to [lsort -unique $enables]]
          }
        }
      }
    }
    dict set roles $name $role
    return $role
  }

  # Clock network of clk_core from its port. Each sink keeps the clock pins of the gates above it.
  set tree_clock   clk_core
  set tree_sinks   [list]
  set tree_gates   [dict create]
  set tree_through [list]
  set tree_root    [lindex [get_property [get_clocks $tree_clock] sources] 0]
  set stack [list [list [[[sta::get_port_pin_error port [get_full_name $tree_root]] term] net] {}]]
  while {[llength $stack]} {
    set stack [lassign $stack entry]
    lassign $entry net above
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_load] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set port [$pin port_name]
      set inst_name [get_full_name $inst]
      lassign [cell_role [$inst liberty_cell]] role input output enables
      if {$role eq "buffer" && $port eq $input} {
        set next [[$inst find_pin $output] net]
        if {$next ne "NULL"} {
          lappend stack [list $next $above]
        }
      } elseif {$role eq "gate" && $port eq $input} {
        dict set tree_gates $inst_name [list $pin [lmap enable $enables {$inst find_pin $enable}] [llength $above] $above]
        set next [[$inst find_pin $output] net]
        if {$next ne "NULL"} {
          lappend stack [list $next [concat $above [list $pin]]]
        }
      } elseif {[dict exists $macro_insts $inst_name] && [get_property [$pin liberty_port] is_clock]} {
        lappend tree_sinks [list $pin macros $above]
      } elseif {$role eq "register" && $port eq $input} {
        lappend tree_sinks [list $pin registers $above]
      } else {
        lappend tree_through [get_full_name $pin]
      }
    }
    $iterator finish
  }

  # A gate is always open when scan_en low holds one of its enables high, as ~scan_en on ENA does
  set always_open [dict create]
  set scan_enable [get_ports scan_en]
  set_case_analysis 0 $scan_enable
  dict for {name gate} $tree_gates {
    foreach enable [lindex $gate 1] {
      if {[sta::pin_sim_logic_value $enable] eq "1"} {
        dict set always_open $name 1
      }
    }
  }

  # With ENA or SE held at 1 by case analysis, OpenSTA gives the ICG and every sink behind it no rising
  # arrival. scan_en low holds ENA of the always-open cells high and scan_en high holds SE of every gate,
  # so the case on scan_en is removed in every mode. The CLK to GCLK rise arc has no condition on ENA or
  # SE, so the rising arrival and slew at every sink stay those of the mode.
  unset_case_analysis $scan_enable
  puts [list CLOCK_TREE released scan_en]
  set_propagated_clock [all_clocks]
  sta::find_timing_cmd 1

  foreach limit $clock_slew_limits {
    puts [list CLOCK_TREE limit {*}$limit]
  }

  # Clock network
  set network [list]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      lappend network $pin
    }
  }
  set sources [list]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [sta::get_port_pin_error port [get_full_name $source]]
    }
  }

  if {$layout_spef ne "placement"} {
    set unannotated [list]
    foreach pin $network {
      if {[get_property $pin direction] ne "output" || [sta::parasitics_annotated $pin [sta::cmd_scene]]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        lappend unannotated [get_full_name $pin]
      }
    }
    puts [list CLOCK_TREE unannotated [llength $unannotated] [lrange $unannotated 0 4]]
  }

  # Arrival at the sinks, slow corner only
  if {$corner eq "slow"} {

    # Sinks are found from the cells, so that a sink which no clock reaches is still counted
    set sink_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      if {![dict exists $macro_insts [get_full_name [get_cells -of_objects $pin]]]} {
        dict set sink_pins [get_full_name $pin] [list registers $pin]
      }
    }
    foreach cell [get_cells -hierarchical *] {
      if {![dict exists $macro_insts [get_full_name $cell]]} {
        continue
      }
      foreach pin [get_pins -of_objects $cell] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $pin direction] eq "input" && [get_property $port is_clock]} {
          dict set sink_pins [get_full_name $pin] [list macros $pin]
        }
      }
    }

    set sinks [dict create]
    set unclocked [list]
    dict for {pin_name entry} $sink_pins {
      lassign $entry group pin
      set arrival [get_property $pin arrival_max_rise]
      set names [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {![llength $names] || ![string is double -strict $arrival] || abs($arrival) >= 1e6} {
        lappend unclocked $pin_name
        continue
      }
      foreach name $names {
        dict lappend sinks [list $name $group] [list $arrival $pin_name]
      }
    }
    puts [list CLOCK_TREE sinks [dict size $sink_pins] [llength $unclocked] [lrange [lsort $unclocked] 0 2]]

    foreach name $clocks {
      if {[get_clocks -quiet $name] eq ""} {
        puts [list CLOCK_TREE missing $name]
        continue
      }
      foreach group {registers macros} {
        set key [list $name $group]
        set $group [lsort -real -index 0 [expr {[dict exists $sinks $key] ? [dict get $sinks $key] : {}}]]
      }
      set mean [expr {[llength $registers] ? [tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 0}]] / [llength $registers] : 0.0}]
      puts [list CLOCK_TREE registers $name [llength $registers] [lindex $registers end] [lindex $registers 0] $mean]
      puts [list CLOCK_TREE macros $name [llength $macros] [lindex $macros end] [lindex $macros 0]]

      set buffers 0
      foreach pin $network {
        if {[get_property $pin direction] eq "output"
            && [regexp {^(BUF|INV|CKINV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]
            && $name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
          incr buffers
        }
      }
      puts [list CLOCK_TREE buffers $name $buffers]
    }

    # Gate levels of clk_core: pin to the first gate, first to second gate, last gate to the register
    proc rise_arrival {pin} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
        return ""
      }
      return $arrival
    }

    set levels    [dict create 1 {} 2 {} 3 {}]
    set depths    [dict create]
    set units     [dict create]
    set banks     [dict create]
    set unclocked [list]
    foreach sink $tree_sinks {
      lassign $sink pin group above
      set pin_name [get_full_name $pin]
      set arrival  [rise_arrival $pin]
      set times    [lmap gate $above {rise_arrival $gate}]
      if {$arrival eq "" || "" in $times} {
        lappend unclocked $pin_name
        continue
      }
      set unit [expr {[llength $above] ? [get_full_name [[lindex $above 0] instance]] : "-"}]
      if {$group eq "macros"} {
        if {[regexp {bank\D*([0-9]+)} [get_full_name [$pin instance]] -> index]} {
          dict lappend banks [expr {$index < 8 ? "west" : "east"}] [list $arrival $unit [llength $above] $index]
        }
        dict lappend units $unit [list macro]
        continue
      }
      dict lappend depths [llength $above] $pin_name
      if {![llength $above]} {
        continue
      }
      set steps [list [lindex $times 0]]
      if {[llength $above] >= 2} {
        lappend steps [expr {[lindex $times 1] - [lindex $times 0]}] [expr {$arrival - [lindex $times 1]}]
      } else {
        lappend steps "" [expr {$arrival - [lindex $times 0]}]
      }
      foreach level {1 2 3} step $steps {
        if {$step ne ""} {
          dict lappend levels $level [list $step $pin_name]
        }
      }
      dict lappend units $unit [list register {*}$steps]
    }

    proc spread {values} {
      if {![llength $values]} {
        return {- - -}
      }
      set values [lsort -real $values]
      return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    }

    puts [list CLOCK_TREE tree $tree_clock [llength $tree_sinks] [llength $unclocked] [lrange [lsort $unclocked] 0 2] \
            [dict size $tree_gates] [dict size $always_open] [llength $tree_through] [lrange [lsort $tree_through] 0 2]]
    foreach depth [lsort -integer [dict keys $depths]] {
      set names [lsort [dict get $depths $depth]]
      puts [list CLOCK_TREE depth $depth [llength $names] [lrange $names 0 2]]
    }
    foreach level {1 2 3} {
      set entries [lsort -real -index 0 [dict get $levels $level]]
      puts [list CLOCK_TREE level $level [llength $entries] {*}[spread [lmap entry $entries {lindex $entry 0}]] \
              [lindex $entries end 1]]
    }
    dict for {unit entries} $units {
      set registers [lsearch -all -inline -exact -index 0 $entries register]
      set macros    [expr {[llength $entries] - [llength $registers]}]
      if {$unit eq "-"} {
        puts [list CLOCK_TREE unit - - - [llength $registers] $macros - {- - -} {- - -} 0]
        continue
      }
      set gate [dict get $tree_gates $unit]
      set below 0
      dict for {name other} $tree_gates {
        if {[lindex $other 2] == 1 && [get_full_name [[lindex [lindex $other 3] 0] instance]] eq $unit} {
          incr below
        }
      }
      puts [list CLOCK_TREE unit $unit [get_property [[lindex $gate 0] instance] ref_name] \
              [expr {[dict exists $always_open $unit] ? "open" : "gated"}] [llength $registers] $macros \
              [rise_arrival [lindex $gate 0]] [spread [lsearch -all -inline -not -exact [lmap entry $registers {lindex $entry 2}] {}]] \
              [spread [lmap entry $registers {lindex $entry 3}]] $below]
    }
    foreach group {west east} {
      set entries [expr {[dict exists $banks $group] ? [dict get $banks $group] : {}}]
      puts [list CLOCK_TREE banks $group [llength $entries] {*}[spread [lmap entry $entries {lindex $entry 0}]] \
              [lsort -unique [lmap entry $entries {lindex $entry 1}]] [lsort -unique -integer [lmap entry $entries {lindex $entry 2}]] \
              [lsort -integer [lmap entry $entries {lindex $entry 3}]]]
    }
  }

  # Slew at every pin of the clock network, where the SDC limits it
  if {[llength $clock_slew_limits]} {
    set worst [dict create]
    set over  [dict create]
    set pins  [dict create]
    foreach pin [concat $sources $network] {
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        foreach limit $clock_slew_limits {
          lassign $limit limited transition value
          if {$limited ne $name} {
            continue
          }
          dict set pins $name [get_full_name $pin] 1
          foreach edge {rise fall} {
            if {$transition ni [list $edge rise_fall]} {
              continue
            }
            set slew [get_property $pin slew_max_$edge]
            set entry [list [expr {$slew - $value}] $slew $value [get_full_name $pin] $edge]
            if {![dict exists $worst $name] || [lindex $entry 0] > [lindex [dict get $worst $name] 0]} {
              dict set worst $name $entry
            }
            if {$slew > $value} {
              dict lappend over $name $entry
            }
          }
        }
      }
    }
    dict for {name entry} $worst {
      set violations [expr {[dict exists $over $name] ? [lsort -real -decreasing -index 0 [dict get $over $name]] : {}}]
      set examples [lmap violation [lrange $violations 0 2] {lrange $violation 1 end}]
      puts [list CLOCK_TREE slew $name [dict size [dict get $pins $name]] {*}[lrange $entry 1 end] [llength $violations] $examples]
    }
  }

  puts [list CLOCK_TREE done $mode $corner]
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [list $layout_odb]
if {$layout_spef ne "placement"} {
  lappend inputs $layout_spef
}
foreach mode $modes {
  lappend inputs constraints/$mode.sdc
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL   input    $file is missing"
    exit 1
  }
}
file mkdir $log_dir

set script    [file normalize [info script]]
set sessions  [expr {[info exists ::env(CLOCK_TREE_SESSIONS)] ? max(1, int($::env(CLOCK_TREE_SESSIONS))) : [llength $modes]}]
set failures  0
set results   [dict create]

# Sessions run side by side, one for each mode unless CLOCK_TREE_SESSIONS allows fewer, and each one
# reports in its log
proc run_sessions {corner modes} {
  global sessions
  for {set first 0} {$first < [llength $modes]} {incr first $sessions} {
    run_batch $corner [lrange $modes $first [expr {$first + $sessions - 1}]]
  }
}

proc run_batch {corner modes} {
  global script log_dir results failures
  set pipes [dict create]
  foreach mode $modes {
    set ::env(CLOCK_TREE_MODE)   $mode
    set ::env(CLOCK_TREE_CORNER) $corner
    set log $log_dir/${mode}_$corner.log
    dict set pipes $mode [open "|[list [info nameofexecutable] -no_init -no_splash -exit $script] >& $log" w]
  }
  unset ::env(CLOCK_TREE_MODE) ::env(CLOCK_TREE_CORNER)

  dict for {mode pipe} $pipes {
    set log $log_dir/${mode}_$corner.log
    set crashed [catch {close $pipe}]
    set lines [list]
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[string match "CLOCK_TREE *" $line]} {
        lappend lines [lrange $line 1 end]
      }
    }
    close $handle
    if {$crashed || [lsearch -exact -index 0 $lines done] < 0} {
      puts "FAIL   $mode at the $corner corner did not finish, see $log"
      incr failures
      continue
    }
    dict set results $mode $corner $lines
  }
}

proc lines_of {mode corner kind} {
  global results
  if {![dict exists $results $mode $corner]} {
    return {}
  }
  return [lsearch -all -inline -exact -index 0 [dict get $results $mode $corner] $kind]
}

set started [clock seconds]
run_sessions slow $modes

puts "Clock tree of $layout_odb"
puts "Parasitics:  [expr {$layout_spef eq "placement" ? "placement estimate, not for sign-off" : $layout_spef}]"
puts "Corner:      slow (ASAP7 SS NLDM, [lindex [lindex [lines_of func slow liberty] 0] 2] cells, fakeram and fakeregfile Liberty)"
puts "Arrival:     late rise arrival with the SDC as read (5% late derate), clocks propagated after the SDC"
foreach mode $modes {
  if {[llength [lines_of $mode slow released]]} {
    puts "             $mode with the case on scan_en removed, so that the edge passes the clock gates"
  }
}
puts "Skew:        latest less earliest register arrival, macros left out"
puts "Limits:      skew $skew_limit ps, insertion $delay_limit ps, levels 150, 100 and 100 ps, two gates to every register"
puts ""

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------

set extremes [dict create]
puts [format "%-8s %-9s %7s %6s %9s %9s %7s  %6s %9s %16s  %s" \
        mode clock buffers sinks latest earliest skew macros latest "macro offset" verdict]
foreach mode $modes {
  if {![dict exists $results $mode slow]} {
    continue
  }
  foreach entry [lines_of $mode slow unannotated] {
    if {[lindex $entry 1] > 0} {
      puts "FAIL   $mode: [lindex $entry 1] clock drivers without parasitics (e.g. [lindex $entry 2 0])"
      incr failures
    }
  }
  set sink_count [lindex [lines_of $mode slow sinks] 0]
  if {$sink_count eq ""} {
    puts "FAIL   $mode: no sink count in the log"
    incr failures
  } elseif {[lindex $sink_count 2]} {
    puts "FAIL   $mode: [lindex $sink_count 2] of [lindex $sink_count 1] sink pins have no rising clock arrival (e.g. [join [lindex $sink_count 3] {, }])"
    incr failures
  }
  foreach name $clocks {
    if {[lsearch -exact -index 1 [lines_of $mode slow missing] $name] >= 0} {
      puts "FAIL   $mode: the SDC defines no clock $name"
      incr failures
      continue
    }
    set registers [lsearch -inline -exact -index 1 [lines_of $mode slow registers] $name]
    set macros    [lsearch -inline -exact -index 1 [lines_of $mode slow macros] $name]
    if {$registers eq "" || [lindex $registers 2] == 0} {
      puts "FAIL   $mode: $name clocks no register"
      incr failures
      continue
    }
    lassign $registers -> -> count latest earliest mean
    set buffers [lindex [lsearch -inline -exact -index 1 [lines_of $mode slow buffers] $name] 2]
    if {$buffers eq "" || $buffers == 0} {
      puts "FAIL   $mode: $name has no clock buffer, so no tree is built"
      incr failures
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set passed [expr {$skew <= $skew_limit && [lindex $latest 0] <= $delay_limit}]
    set macro_count [lindex $macros 2]
    if {$macro_count} {
      set macro_latest [format %.1f [lindex $macros 3 0]]
      set offsets [format "%+.1f to %+.1f" [expr {[lindex $macros 4 0] - $mean}] [expr {[lindex $macros 3 0] - $mean}]]
      set passed [expr {$passed && $macro_latest <= $delay_limit}]
    } else {
      set macro_latest -
      set offsets -
    }
    puts [format "%-8s %-9s %7s %6d %9.1f %9.1f %7.1f  %6d %9s %16s  %s" $mode $name $buffers $count \
            [lindex $latest 0] [lindex $earliest 0] $skew $macro_count $macro_latest $offsets [expr {$passed ? "PASS" : "FAIL"}]]
    dict set extremes $mode $name [list [lindex $latest 1] [lindex $earliest 1]]
    if {!$passed} {
      incr failures
    }
  }
}
puts ""
puts "Macro offset is the macro clock pins' arrival less the register mean, earliest to latest."
dict for {mode names} $extremes {
  dict for {name pins} $names {
    puts [format "%-8s %-9s latest at %s, earliest at %s" $mode $name {*}$pins]
  }
}
puts ""

# ----------------------------------------------------------------------------
# Gate levels of clk_core
# ----------------------------------------------------------------------------

set level_names  {1 "pin to unit gate" 2 "unit gate to entry gate" 3 "entry gate to register"}
set level_limits {1 150.0 2 100.0 3 100.0}

puts "Gate levels of the clk_core registers, from the arrival at each gate's clock pin. A register one gate"
puts "deep has no second level, and its last level runs from that gate."
puts [format "%-8s %-24s %7s %9s %8s %8s %8s  %-50s %s" mode level limit registers min mean max latest verdict]
foreach mode $modes {
  if {![dict exists $results $mode slow]} {
    continue
  }
  set tree [lindex [lines_of $mode slow tree] 0]
  if {$tree eq ""} {
    puts "FAIL   $mode: no clk_core tree in the log"
    incr failures
    continue
  }
  lassign $tree -> -> sinks unclocked unclocked_examples gates open through through_examples
  if {$unclocked} {
    puts "FAIL   $mode: $unclocked of $sinks clk_core sinks have no rising arrival at the sink or a gate above it (e.g. [join $unclocked_examples {, }])"
    incr failures
  }
  if {$through} {
    puts "FAIL   $mode: clk_core reaches $through pins that are neither a buffer, a gate nor a register clock (e.g. [join $through_examples {, }])"
    incr failures
  }
  foreach level {1 2 3} {
    lassign [lsearch -inline -exact -index 1 [lines_of $mode slow level] $level] -> -> count low mean high latest
    set limit [dict get $level_limits $level]
    if {$count eq "" || $count == 0} {
      puts [format "%-8s %-24s %7.1f %9d %8s %8s %8s  %-50s %s" $mode [dict get $level_names $level] $limit 0 - - - \
              "no register at this level" FAIL]
      incr failures
      continue
    }
    set passed [expr {$high <= $limit}]
    puts [format "%-8s %-24s %7.1f %9d %8.1f %8.1f %8.1f  %-50s %s" $mode [dict get $level_names $level] $limit $count \
            $low $mean $high $latest [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
      incr failures
    }
  }
}
puts ""

# Structure from the first mode that finished, since every mode times the same tree
set structure_mode ""
foreach mode $modes {
  if {[dict exists $results $mode slow] && [llength [lines_of $mode slow tree]]} {
    set structure_mode $mode
    break
  }
}
if {$structure_mode ne ""} {
  lassign [lindex [lines_of $structure_mode slow tree] 0] -> -> sinks -> -> gates open
  puts "Gate depth of the clk_core registers ($gates gates, $open of them always open, by the tree of $structure_mode)"
  set shallow 0
  set total   0
  set examples [list]
  foreach entry [lines_of $structure_mode slow depth] {
    lassign $entry -> depth count names
    puts [format "  %d gates deep  %6d registers  e.g. %s" $depth $count [join $names {, }]]
    incr total $count
    if {$depth != 2} {
      incr shallow $count
      lappend examples {*}$names
    }
  }
  if {![llength [lines_of $structure_mode slow depth]]} {
    puts "FAIL   no clk_core register found below the port"
    incr failures
  } elseif {$shallow} {
    puts "FAIL   $shallow of $total clk_core registers are not exactly two gates deep (e.g. [join [lrange $examples 0 4] {, }])"
    incr failures
  } else {
    puts "PASS   every clk_core register is two gates deep"
  }
  puts ""

  # Worst first-level gates by their latest register
  set units [list]
  foreach entry [lines_of $structure_mode slow unit] {
    lassign $entry -> unit cell kind registers macros arrival second third below
    set latest [expr {$registers && $arrival ne "-" ? $arrival + ([lindex $second 2] eq "-" ? 0.0 : [lindex $second 2]) + [lindex $third 2] : 0.0}]
    lappend units [list $latest {*}[lrange $entry 1 end]]
  }
  set units [lsort -real -decreasing -index 0 $units]
  set shown 40
  puts "First-level gates of clk_core in $structure_mode, latest register first (arrivals and levels in ps)"
  puts [format "%-52s %-18s %-6s %5s %6s %5s %7s  %-23s %s" "gate" cell kind regs macros gates "at pin" \
          "to entry min/mean/max" "to register min/mean/max"]
  foreach entry [lrange $units 0 [expr {$shown - 1}]] {
    lassign $entry -> unit cell kind registers macros arrival second third below
    set levels [lmap values [list $second $third] {
      join [lmap value $values {expr {$value eq "-" ? "-" : [format %.1f $value]}}] /
    }]
    puts [format "%-52s %-18s %-6s %5d %6d %5d %7s  %-23s %s" $unit $cell $kind $registers $macros $below \
            [expr {$arrival eq "-" ? "-" : [format %.1f $arrival]}] {*}$levels]
  }
  if {[llength $units] > $shown} {
    set rest [lrange $units $shown end]
    puts "... and [llength $rest] more gates with [tcl::mathop::+ {*}[lmap entry $rest {lindex $entry 4}]] registers"
  }
  puts ""

  # Bank offsets by group, against the register mean of the same mode
  set registers [lsearch -inline -exact -index 1 [lines_of $structure_mode slow registers] clk_core]
  set mean [lindex $registers 5]
  puts "Bank clock arrival by group in $structure_mode against the clk_core register mean of [format %.1f $mean] ps (plan: west -50, east +40)"
  puts [format "%-6s %-10s %6s %9s %8s %15s  %-6s %s" group banks count arrival offset "offset range" depth "gates above"]
  foreach group {west east} {
    lassign [lsearch -inline -exact -index 1 [lines_of $structure_mode slow banks] $group] -> -> count low average high gates depth indices
    if {$count eq "" || $count != 8} {
      puts "FAIL   $group bank group: [expr {$count eq "" ? 0 : $count}] banks found below clk_core, 8 expected"
      incr failures
      continue
    }
    set gate_names [expr {[llength $gates] > 3 ? "[join [lrange $gates 0 2] {, }] and [expr {[llength $gates] - 3}] more" : [join $gates {, }]}]
    puts [format "%-6s %-10s %6d %9.1f %+8.1f %15s  %-6s %s" $group "[lindex $indices 0]..[lindex $indices end]" $count $average \
            [expr {$average - $mean}] [format "%+.1f..%+.1f" [expr {$low - $mean}] [expr {$high - $mean}]] [join $depth ,] $gate_names]
  }
  puts ""
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

set limited [list]
foreach mode $modes {
  if {[llength [lines_of $mode slow limit]]} {
    lappend limited $mode
  }
}
if {![llength $limited]} {
  puts "No SDC of [join $modes {, }] sets set_max_transition -clock_path, so there is no clock-path slew limit to check."
} else {
  run_sessions fast $limited
  puts "Clock-path slew at every pin of the clock network, the worst three edges over the limit"
  puts [format "%-8s %-6s %-9s %6s %8s %7s %5s  %-50s %s" mode corner clock pins slew limit over pin verdict]
  foreach mode $limited {
    foreach corner {slow fast} {
      if {![dict exists $results $mode $corner]} {
        continue
      }
      if {![llength [lines_of $mode $corner slew]]} {
        puts "FAIL   $mode at the $corner corner: a clock-path slew limit is set but no clock pin was measured"
        incr failures
      }
      foreach entry [lines_of $mode $corner slew] {
        lassign $entry -> name pins slew limit pin edge over violations
        puts [format "%-8s %-6s %-9s %6d %8.1f %7.1f %5d  %-50s %s" $mode $corner $name $pins $slew $limit $over \
                "$pin $edge" [expr {$over ? "FAIL" : "PASS"}]]
        foreach violation [lrange $violations 1 end] {
          lassign $violation slew limit pin edge
          puts [format "%-8s %-6s %-9s %6s %8.1f %7.1f %5s  %s" "" "" "" "" $slew $limit "" "$pin $edge"]
        }
        if {$over} {
          incr failures
        }
      }
    }
  }
  set unlimited [list]
  foreach mode $modes {
    if {$mode ni $limited} {
      lappend unlimited $mode
    }
  }
  if {[llength $unlimited]} {
    puts "No clock-path slew limit in the SDC of [join $unlimited {, }]."
  }
}
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "Sessions took [expr {[clock seconds] - $started}] s, logs in $log_dir"
if {$failures} {
  puts "CLOCK TREE CHECK FAILED: $failures of the items above"
  exit 1
}
puts "CLOCK TREE CHECK PASSED"
