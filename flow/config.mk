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

# The read data of each bank group is reduced inside its group, so both instances keep their boundary.
# The slang front end names each instance's module after its path.
export SYNTH_KEEP_MODULES               = rsm_read_group$$rsm.u_payload.u_read_west \
                                          rsm_read_group$$rsm.u_payload.u_read_east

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

# flow/cts_pre.tcl builds the clk_core tree itself from the two gate levels of the netlist: a trunk along
# the spine to the unit gates, a branch buffer level to the entry gates, and entry gates cloned where their
# registers lie, each copy driving one leaf. Each level is sized so that its arrivals agree. The builder
# makes only the clk_ring tree, whose nets flow/cts_pre.tcl appends to these arguments, with leaves of up to
# 10 registers within 20 um and BUFx8 to BUFx16f buffers. Its own latency balancing put strings of delay
# buffers in front of whole units, so it stays off.
export CTS_ARGS                         = -sink_clustering_enable \
                                          -sink_clustering_size 10 \
                                          -sink_clustering_max_diameter 20 \
                                          -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                                          -root_buf BUFx8_ASAP7_75t_L \
                                          -no_insertion_delay \
                                          -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING           = 1
export PRE_CTS_TCL                      = flow/cts_pre.tcl
export POST_CTS_TCL                     = flow/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing runs with a fifth of every layer in reserve (flow/global_route_pre.tcl) and must end with
# no overflow, so a run that overflows stops here. Pass 2 routed with none at that reserve. Run 25 stopped
# with 5 single-track overflows in the east band while its rounds were still clearing them (41 after round
# 5, 9 after round 10), so the router gets 30 rounds.
export GLOBAL_ROUTE_ARGS                = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Setup lost 76 ps between the tree's repair and global route in run 07, so timing is repaired again on
# global-route parasitics in flow/global_route_post.tcl. The stock repair there would time the function
# mode alone, so it stays off and the script repairs hold in the test modes too, with the tree held.
export SKIP_INCREMENTAL_REPAIR          = 1
export RSM_TEST_SDC_FILES               = constraints/shift.sdc constraints/capture.sdc

# The repair after global route aims above zero by what run 15 lost between its estimate and the routed
# extraction: setup at the worst path 49 ps (up to 62 ps on clock gate enables), hold at FF 21 ps at one
# bank input. On the two-level tree a hold margin of 35 ps put 14,341 endpoints in repair and 25 ps put
# 10,760, at about 20 to 60 a minute (run 16), so hold keeps the tree step's 15 ps and the fast estimate's
# error stays open. The tree step keeps SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN.
export RSM_GRT_SETUP_MARGIN             = 50
export RSM_GRT_HOLD_MARGIN              = 15

export PRE_GLOBAL_ROUTE_TCL             = flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL            = flow/global_route_post.tcl

# The detailed router keeps the work of each batch, a quarter of the block, until the batch ends, so its
# memory follows the block's area rather than its threads. glibc kept the memory that the workers freed, and
# run 07's router held 29.6 GB from its first round to its end, while the routed database needs under 1 GB.
# With jemalloc the router falls back to about 4 GB between rounds, and its peak fell from 34.1 to 30.2 GB.
ROUTE_ALLOCATOR                         = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
do-5_2_route: export LD_PRELOAD         = $(wildcard $(ROUTE_ALLOCATOR))
do-5_3_fillcell: export LD_PRELOAD      = $(wildcard $(ROUTE_ALLOCATOR))

# The last paths are repaired on the routed database before the fill cells (flow/route_eco.tcl), on
# extracted parasitics, and the block is routed again. Run 20 missed hold by up to 8.1 ps at FF and slew by
# 17 ps on scan enable pins after the repair at global route, whose estimates differ from extraction by more
# than its margins. Routing the block again moved the worst setup endpoint by 12 ps in run 21 and took 10.5 ps
# of the hold margin at FF in run 22, and the respin routes the block a third time, so hold keeps 15 ps.
export PRE_FILLCELL_TCL                 = flow/route_eco.tcl
export RSM_ECO_SETUP_MARGIN             = 10
export RSM_ECO_HOLD_MARGIN              = 15
export RSM_ECO_SLEW_MARGIN              = 10
export RSM_ECO_SPLIT_BUFFER             = BUFx4f_ASAP7_75t_L

export MIN_ROUTING_LAYER                = M2
export MAX_ROUTING_LAYER                = M7

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL             = flow/layer_rc.tcl
