# ============================================================================
# flow.mk    Make targets for the rsm layout flow
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
FLOW_WORK      ?= build/flow
FLOW_THREADS   ?= 8
FLOW_RESULTS    = $(FLOW_WORK)/results/asap7/rsm/base

# The platform assigns DONT_USE_CELLS outright, so the project's list must come from the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts route finish clean-flow

# Synthesis maps to LVT alone. SLVT cells are left to timing repair, which counts them.
synth:
	$(ORFS) synth DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL'

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# ORFS streams the GDS again on every call, because its KLayout check is a phony prerequisite. The project's
# checks all depend on this target, so the GDS is kept once it is newer than the final database, and the
# hand-off GDS stays the one that was signed off.
finish: route
	@if [ -s $(FLOW_RESULTS)/6_final.gds ] && [ $(FLOW_RESULTS)/6_final.gds -nt $(FLOW_RESULTS)/6_final.odb ]; then \
	  echo "finish: $(FLOW_RESULTS)/6_final.gds is newer than 6_final.odb and is kept"; \
	else \
	  $(ORFS) finish; \
	fi

clean-flow:
	rm -rf $(FLOW_WORK)
