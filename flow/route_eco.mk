# ============================================================================
# route_eco.mk    Make target of the repair on the routed database
# ============================================================================

ROUTE_ECO_VARIANT  ?= repair
ROUTE_ECO_THREADS  ?= 4
ROUTE_ECO_ODB      ?= $(FLOW_RESULTS)/6_final.odb
ROUTE_ECO_SDC      ?= $(FLOW_RESULTS)/6_final.sdc
ROUTE_ECO_RESULTS   = $(FLOW_WORK)/results/asap7/rsm/$(ROUTE_ECO_VARIANT)
ROUTE_ECO_REPORTS   = $(FLOW_WORK)/reports/asap7/rsm/$(ROUTE_ECO_VARIANT)

ROUTE_ECO_ORFS      = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      FLOW_HOME=$(FLOW_HOME) \
                      DESIGN_CONFIG=flow/config.mk \
                      WORK_HOME=$(FLOW_WORK) \
                      FLOW_VARIANT=$(ROUTE_ECO_VARIANT) \
                      NUM_CORES=$(ROUTE_ECO_THREADS) \
                      DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: route-eco

# ----------------------------------------------------------------------------
# Repair, final report and GDS
# ----------------------------------------------------------------------------

# The base must be finished first. ORFS 'run' gives the script the flow's corners, Liberty lists,
# extraction rules and filler cells. Its output stands in the variant as the filled database, from which
# the final report and GDS follow.
route-eco:
	mkdir -p $(ROUTE_ECO_RESULTS) $(ROUTE_ECO_REPORTS)
	ROUTE_ECO_INPUT_ODB=$(ROUTE_ECO_ODB) ROUTE_ECO_INPUT_SDC=$(ROUTE_ECO_SDC) \
	ROUTE_ECO_OUTPUT_ODB=$(ROUTE_ECO_RESULTS)/6_1_fill.odb ROUTE_ECO_REPORTS=$(ROUTE_ECO_REPORTS) \
	  $(ROUTE_ECO_ORFS) run RUN_SCRIPT=flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	cp $(ROUTE_ECO_SDC) $(ROUTE_ECO_RESULTS)/6_1_fill.sdc
	cp $(ROUTE_ECO_SDC) $(ROUTE_ECO_RESULTS)/6_final.sdc
	$(ROUTE_ECO_ORFS) do-6_report do-gds
