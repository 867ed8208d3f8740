# ============================================================================
# scan_swap.tcl    Replacement of plain flops by scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "port scan_en has no net to drive the scan enables"
}

# ----------------------------------------------------------------------------
# Swap by drive strength
# ----------------------------------------------------------------------------

# Each scan flop keeps the plain flop's name, clock, data and output. Its scan input loops back from its
# own QN until the chains are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    utl::error FLW 911 "[$inst getName] is a $master, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

  set name     [$inst getName]
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  set nets     [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
  utl::info FLW 912 "$count flops now $master"
}
