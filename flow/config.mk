# ============================================================================
# config.mk    OpenROAD-flow-scripts settings of rsm
# ============================================================================

export DESIGN_NAME                      = rsm
export DESIGN_NICKNAME                  = rsm
export PLATFORM                         = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES                   ?= rtl/rsm_pkg.sv $(filter-out rtl/rsm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND               = slang
export SDC_FILE                         = constraints/func.sdc
export RSM_SDC_FILE                     = constraints/func.sdc
export FLOW_SCAN_ENABLE_FREE            = 1

export ADDITIONAL_LEFS                  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS                  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The fakeregfile has no layout, so the GDS merge must accept it empty
export GDS_ALLOW_EMPTY                  = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Repair sees setup at the slow corner and hold at both. The macros have a typical view only, which
# serves both corners under the SDC's derate.
export CORNERS                          = slow fast
export SLOW_LIB_FILES                   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN               = 10
export HOLD_SLACK_MARGIN                = 15

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner. The platform default is the fast one.
export CORNER                           = WC

# LVT throughout synthesis, the clock gates and tie cells that the RTL instantiates included. SLVT is
# offered to timing repair from placement on, and flow.mk bars it from synthesis.
export ASAP7_USE_VT                     = LVT SLVT

# ABC maps the adders itself, because the stock full and half adder cells are slower at this clock
export ADDER_MAP_FILE                   =
export SYNTH_ARGS                       = -noabc
export ABC_AREA                         = 0
export ABC_CLOCK_PERIOD_IN_PS           = 1111
export SYNTH_REPEATABLE_BUILD           = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze, 53% starting utilization of the frozen RTL at 1.6:1 (run 04), so a
# change of synthesis settings cannot move it
export DIE_AREA                         = 0 0 312.72 196.78
export CORE_AREA                        = 2 2 310.72 194.78

export MACRO_PLACE_HALO                 = 2 2
export MACRO_ROWS_HALO_X                = 2
export MACRO_ROWS_HALO_Y                = 2

export PRE_FLOORPLAN_TCL                = flow/dont_use.tcl
export MACRO_PLACEMENT_TCL              = flow/macros.tcl
export POST_FLOORPLAN_TCL               = flow/scan_swap.tcl
export TAPCELL_TCL                      = flow/tapcell.tcl
export PDN_TCL                          = flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL             = flow/pins.tcl
export POST_GLOBAL_PLACE_TCL            = flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL            = flow/place_repair.tcl
export PLACE_DENSITY                    = 0.55
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clusters of up to 20 flops within 25 um feed BUFx4 to BUFx12f leaves. The root is a BUFx4, because the
# clock pin's driver (a BUFx2) slows by 30 ps into the input of a BUFx16f. The builder's latency balancing
# between the clock gates' tree and the registers' tree added up to 16 delay buffers (330 ps) to every
# ungated register, so it is turned off.
export CTS_ARGS                         = -sink_clustering_enable \
                                          -sink_clustering_size 20 \
                                          -sink_clustering_max_diameter 25 \
                                          -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                          -root_buf BUFx4_ASAP7_75t_L \
                                          -no_insertion_delay \
                                          -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING           = 1
export PRE_CTS_TCL                      = flow/cts_pre.tcl
export POST_CTS_TCL                     = flow/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Setup is missed by several hundred picoseconds after the tree (run 04), which repair at global route
# cannot close, so the flow goes to routing with the repair done after the tree.
export SKIP_INCREMENTAL_REPAIR          = 1

# Global routing overflowed along the west edge of the east bank group, where M6 is the only east-west
# signal layer over the banks (run 04), so the layers keep less in reserve there (global_route_pre.tcl).
# The router's extra rounds took over a minute each, so it stops after ten and lets detailed routing
# settle what is left.
export GLOBAL_ROUTE_ARGS                = -congestion_iterations 10 -congestion_report_iter_step 5 \
                                          -allow_congestion -verbose

# Detailed routing of this layout took 18 minutes a round (43,231 violations after the first, 19,899 well
# into the second, run 04). The rounds are cut to two until the clock tree and the congestion at the
# east bank group are mended, so that a pass reaches GDS within the day.
export DETAILED_ROUTE_END_ITERATION     = 2
export PRE_GLOBAL_ROUTE_TCL             = flow/global_route_pre.tcl

export MIN_ROUTING_LAYER                = M2
export MAX_ROUTING_LAYER                = M7

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL             = flow/layer_rc.tcl
