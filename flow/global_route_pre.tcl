# ============================================================================
# global_route_pre.tcl    Routing margins and clock rules before routing
# ============================================================================

# The platform keeps a quarter of every layer in reserve. Run 04 overflowed 304 global cells at that, most
# on M4 and M6 at the east bank group, because synthesis paired west and east banks in the read data's OR
# trees and sent about 700 single-bank read wires over the east banks. With the read data reduced inside
# each bank group, pass 2's placement routed with no overflow at a fifth kept on every layer, which is
# the reserve kept here for detailed routing. The set here applies to routing alone, since the placer has
# already run.
set_global_routing_layer_adjustment M2-M7 0.20

# The tree builder gives clock nets double spacing. Around the east bank group the global router then
# dropped those rules one net a round and restarted its rounds each time (run 04), so clock nets route
# with default rules, which also leaves more tracks over the banks.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 960 "$cleared clock nets set back to default routing rules"
