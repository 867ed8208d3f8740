# ============================================================================
# pdn.tcl    Power grid of rsm
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 12.5 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart where the rules ask for 45, and V8 cuts too close for the stream check,
# so both connections get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Payload banks
# ----------------------------------------------------------------------------

# M6 over the banks carries the line write buses, so the banks take M5 straps tied straight up to M8
# through via stacks only two cuts tall, which leave most M6 tracks under each M8 strap free. The stacks
# use the wider V6 cut pitch of the core grid.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -max_rows 2 -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Context macros
# ----------------------------------------------------------------------------

define_pdn_grid -name contexts -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid contexts -layers {M4 M5}
