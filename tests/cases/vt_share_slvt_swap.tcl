# ============================================================================
# vt_share_slvt_swap.tcl    Database copy with a third of its cells on SLVT
# ============================================================================

set source_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/rsm/base/6_final.odb"}]
set case_odb   [expr {[info exists ::env(CASE_ODB)]   ? $::env(CASE_ODB)   : "build/checks/cases/vt_share_slvt_swap.odb"}]

read_db $source_odb
set db    [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Every third LVT logic cell takes its SLVT twin, which has the same pins and size. The spare cells are
# dont_touch and stay.
set logic 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem] || [regexp {^(FILLER|TAPCELL|DECAP)} $name] || [$inst isDoNotTouch]} {
    continue
  }
  incr logic
  set twin [$db findMaster ${stem}SL]
  if {$logic % 3 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "$swapped of $logic LVT cells swapped to SLVT"

file mkdir [file dirname $case_odb]
write_db $case_odb
