# ============================================================================
# idle_power_sta.tcl    Standard-cell power of one simulated window
# ============================================================================

foreach name {POWER_NETLIST POWER_SPEF POWER_SDC POWER_LEFS POWER_LIBERTY POWER_MACROS POWER_SCOPE POWER_VCD} {
  if {![info exists ::env($name)]} {
    puts "idle_power_sta: $name is not set"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design rsm
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(POWER_SPEF) ne "none"} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]

  # A SPEF of another netlist matches few nets and would pass for a light load. Drivers without
  # loads, such as spare cells and dummy clock loads, have no wire to extract and are left out.
  sta::with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found [0-9]+ partially} $report -> unannotated drivers]} {
    puts "idle_power_sta: the parasitic annotation report could not be read"
    exit 1
  }
  set loaded {}
  foreach name [split $drivers \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  set nets [llength [get_nets *]]
  puts "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them with loads, of $nets nets"
  puts "first loaded drivers without parasitics: [join [lrange $loaded 0 19] {, }]"
  if {[llength $loaded] > 0.01 * $nets} {
    puts "idle_power_sta: [llength $loaded] loaded nets of $nets have no parasitics"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

sta::with_output_to_variable report {
  report_activity_annotation -report_unannotated
}
set pins      0
set annotated 0
set listing   0
set missing   {}
puts "activity origins:"
foreach line [split $report \n] {
  if {[regexp {^Unannotated pins:} $line]} {
    set listing 1
  } elseif {$listing && [llength $missing] < 20 && [string trim $line] ne ""} {
    lappend missing [string trim $line]
  } elseif {!$listing && [regexp {^(\w+)\s+([0-9]+)$} $line -> origin count]} {
    puts "  $line"
    incr pins $count
    if {$origin eq "vcd"} {
      incr annotated $count
    }
  }
}
puts "first unannotated pins: [join $missing {, }]"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 6

# Groups of sta::design_power: total, sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total in watts
set scene        [sta::cmd_scene]
set design_power [sta::design_power $scene]
set macro_mw     0.0
set macros       0
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] in $::env(POWER_MACROS)} {
    set macro_mw [expr {$macro_mw + 1000.0 * [lindex [sta::instance_power $instance $scene] 3]}]
    incr macros
  }
}
set total_mw [expr {1000.0 * [lindex $design_power 3]}]

puts "POWER pins             $pins"
puts "POWER annotated        $annotated"
puts "POWER total_mw         $total_mw"
puts "POWER macro_mw         $macro_mw"
puts "POWER macros           $macros"
puts "POWER cell_mw          [expr {$total_mw - $macro_mw}]"
puts "POWER sequential_mw    [expr {1000.0 * [lindex $design_power 7]}]"
puts "POWER combinational_mw [expr {1000.0 * [lindex $design_power 11]}]"
puts "POWER clock_mw         [expr {1000.0 * [lindex $design_power 15]}]"
puts "POWER leakage_mw       [expr {1000.0 * ([lindex $design_power 2] - [lindex $design_power 18])}]"

# ----------------------------------------------------------------------------
# Parts of the clock tree
# ----------------------------------------------------------------------------

# Role of a library cell in a clock tree, from its timing arcs: a clock gate has a combinational arc
# from the pin that its setup checks start from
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

# Buffers and gates of clk_core from its port, each with the first gate above it. A buffer keeps what
# it drives: the buffers below it, "macro" for a macro clock pin and "other" for anything else.
set tree_cells [dict create]
set tree_loads [dict create]
set tree_gates [dict create]
set root  [lindex [get_property [get_clocks clk_core] sources] 0]
set stack [list [list [[[sta::get_port_pin_error port [get_full_name $root]] term] net] "" ""]]
while {[llength $stack]} {
  set stack [lassign $stack entry]
  lassign $entry net first parent
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_load] || [$pin is_top_level_port]} {
      continue
    }
    set inst    [$pin instance]
    set name    [get_full_name $inst]
    set liberty [$inst liberty_cell]
    lassign [cell_role $liberty] role input output enables
    set load other
    if {[$liberty name] in $::env(POWER_MACROS)} {
      set load macro
    } elseif {$role eq "buffer" && [$pin port_name] eq $input} {
      set load $name
      dict set tree_cells $name [list buffer $first]
      dict set tree_loads $name {}
      set next [[$inst find_pin $output] net]
      if {$next ne "NULL"} {
        lappend stack [list $next $first $name]
      }
    } elseif {$role eq "gate" && [$pin port_name] eq $input} {
      dict set tree_cells $name [list gate $first]
      dict set tree_gates $name [lmap enable $enables {$inst find_pin $enable}]
      set next [[$inst find_pin $output] net]
      if {$next ne "NULL"} {
        lappend stack [list $next [expr {$first eq "" ? $name : $first}] ""]
      }
    }
    if {$parent ne ""} {
      dict lappend tree_loads $parent $load
    }
  }
  $iterator finish
}

# A buffer belongs to the macros when all that it drives, through buffers, is macro clock pins
set macro_only [dict create]
proc macro_only {name} {
  global tree_loads macro_only
  if {![dict exists $macro_only $name]} {
    set loads [dict get $tree_loads $name]
    set only [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {$load eq "other" || ($load ne "macro" && ![macro_only $load])} {
        set only 0
        break
      }
    }
    dict set macro_only $name $only
  }
  return [dict get $macro_only $name]
}

# Power of every instance before the case below changes the design
set instance_power [dict create]
foreach instance [get_cells *] {
  dict set instance_power [get_full_name $instance] [list $instance [lindex [sta::instance_power $instance $scene] 3]]
}

# A gate is always open when scan_en low holds one of its enables high, as ~scan_en on ENA does
set always_open [dict create]
set_case_analysis 0 [get_ports scan_en]
dict for {name enables} $tree_gates {
  foreach enable $enables {
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      dict set always_open $name 1
    }
  }
}

# Trunk: buffers above the first gates and the first always-open cells. Always-open group: all below
# those cells. Unit gates: the gated first gates and all below them. Macro clock buffers are taken out
# of each.
set parts [dict create trunk {0 0.0} open {0 0.0} macro_buffers {0 0.0} units {0 0.0} registers {0 0.0} other {0 0.0}]
set first_gates [dict create gated 0 open 0]
dict for {name entry} $instance_power {
  lassign $entry instance watts
  set liberty [get_property $instance liberty_cell]
  if {$liberty eq "NULL" || [$liberty name] in $::env(POWER_MACROS)} {
    continue
  }
  if {[dict exists $tree_cells $name]} {
    lassign [dict get $tree_cells $name] role first
    if {$role eq "buffer" && [macro_only $name]} {
      set part macro_buffers
    } elseif {$first ne ""} {
      set part [expr {[dict exists $always_open $first] ? "open" : "units"}]
    } elseif {$role eq "gate" && ![dict exists $always_open $name]} {
      set part units
      dict incr first_gates gated
    } else {
      set part trunk
      if {$role eq "gate"} {
        dict incr first_gates open
      }
    }
  } else {
    set part [expr {[lindex [cell_role $liberty] 0] eq "register" ? "registers" : "other"}]
  }
  lassign [dict get $parts $part] cells sum
  dict set parts $part [list [incr cells] [expr {$sum + $watts}]]
}

dict for {part entry} $parts {
  puts [format "POWER %-22s %d" ${part}_cells [lindex $entry 0]]
  puts [format "POWER %-22s %s" ${part}_mw [expr {1000.0 * [lindex $entry 1]}]]
}
puts [format "POWER %-22s %d" unit_gates [dict get $first_gates gated]]
puts [format "POWER %-22s %d" open_gates [dict get $first_gates open]]
