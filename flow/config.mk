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
export FLOW_SCAN_ENABLE_FREE            = 1

export ADDITIONAL_LEFS                  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS                  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The fakeregfile has no layout, so the GDS merge must accept it empty
export GDS_ALLOW_EMPTY                  = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner. The platform default is the fast one.
export CORNER                           = WC

# LVT throughout, the clock gates and tie cells that the RTL instantiates included
export ASAP7_USE_VT                     = LVT

# ABC maps the adders itself, because the stock full and half adder cells are slower at this clock
export ADDER_MAP_FILE                   =
export SYNTH_ARGS                       = -noabc
export ABC_AREA                         = 0
export ABC_CLOCK_PERIOD_IN_PS           = 1111
export SYNTH_REPEATABLE_BUILD           = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION                 = 53
export CORE_ASPECT_RATIO                = 0.625
export CORE_MARGIN                      = 2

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
export POST_DETAIL_PLACE_TCL            = flow/place_repair.tcl
export PLACE_DENSITY                    = 0.55
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER                = M2
export MAX_ROUTING_LAYER                = M7

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL             = flow/layer_rc.tcl
