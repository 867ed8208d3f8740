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
