# ============================================================================
# global_route_pre.tcl    Routing margins and clock rules before routing
# ============================================================================

# The platform keeps a quarter of every layer in reserve. With that, 304 global cells overflowed, most on
# M4 and M6 along the west edge of the east bank group, where M6 is the only east-west signal layer over
# the banks, and 29 with a fifth kept on M2 to M4 and a tenth above (run 04). The set here applies to
# routing alone, since the placer has already run.
set_global_routing_layer_adjustment M2-M4 0.10
set_global_routing_layer_adjustment M5-M7 0.0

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
