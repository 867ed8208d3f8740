# ============================================================================
# Makefile    Build, test and sign-off of the rsm block
# ============================================================================

SIGNOFF     ?= signoff
OPENROAD    ?= openroad
CONFIG      := signoff/rsm.toml
PLACED_ODB   = $(FLOW_RESULTS)/3_place.odb

.PHONY: all test mutants model scheduler early check-layout ci signoff views check-final scan-flush reset-xcheck \
        clock-tree vt-share spare-density idle-power power-sources picture clean

all: test

include flow/flow.mk
include flow/views.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8

model:
	$(MAKE) -C model all

scheduler:
	$(MAKE) -C model scheduler

# ----------------------------------------------------------------------------
# Layout checks before routing
# ----------------------------------------------------------------------------

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

check-layout: place
	LAYOUT_ODB=$(PLACED_ODB) SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_layout.tcl

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci: test place early check-layout

# The whole sign-off rebuilds the base layout to GDS and the respin from it, then runs the command and every
# project script on both revisions, and fails at the end if any of them failed.
CHECK_RESULTS ?= $(FLOW_RESULTS)
REVISION      ?= base
FINAL_ODB      = $(CHECK_RESULTS)/6_final.odb
FINAL_NETLIST  = $(CHECK_RESULTS)/6_final.v
FINAL_SPEF     = $(CHECK_RESULTS)/6_final.spef
OWN_CHECKS     = check-layout check-final scan-flush reset-xcheck clock-tree vt-share spare-density idle-power
RESPIN_CHECKS  = check-final scan-flush reset-xcheck clock-tree vt-share spare-density idle-power
RESPIN_CONFIG := signoff/rsm_respin.toml

# The release run adds --record, which writes both revisions' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: finish
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: make $$check failed"; }; \
	done; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(SIGNOFF) run $(RESPIN_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	for check in $(RESPIN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_RESULTS=$(ECO_RESULTS) REVISION=respin \
	    || { status=1; echo "signoff: make $$check of the respin failed"; }; \
	done; \
	exit $$status

# Hand-off views of both revisions
views: finish
	$(MAKE) --no-print-directory views-revision
	$(MAKE) --no-print-directory views-revision VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_OUT=build/views/respin \
	  VIEWS_SIGNOFF=build/signoff/rsm_respin \
	  VIEWS_SPARE_MAPS="build/checks/base/spare_map.csv build/checks/respin/spare_map.csv"

check-final: finish
	LAYOUT_ODB=$(FINAL_ODB) SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_layout.tcl

scan-flush: finish
	python3 scripts/scan_flush.py $(FINAL_NETLIST) --work build/gatesim/$(REVISION)/scan_flush

reset-xcheck: finish
	python3 scripts/reset_xcheck.py $(FINAL_NETLIST) --work build/gatesim/$(REVISION)/reset_xcheck

clock-tree: finish
	LAYOUT_ODB=$(FINAL_ODB) LAYOUT_SPEF=$(FINAL_SPEF) $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl

vt-share: finish
	LAYOUT_ODB=$(FINAL_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/vt_share.tcl

spare-density: finish
	LAYOUT_ODB=$(FINAL_ODB) SPARE_MAP=build/checks/$(REVISION)/spare_map.csv $(OPENROAD) -no_init -no_splash -exit scripts/spare_density.tcl

idle-power: finish
	LAYOUT_SPEF=$(FINAL_SPEF) tclsh scripts/idle_power.tcl $(FINAL_NETLIST)

# The README's picture is the flow's own drawing of the final placement, scaled down
picture: finish
	convert $(FLOW_WORK)/reports/asap7/rsm/base/final_placement.webp.png -resize 960x -colors 64 runs/pictures/routed.png

power-sources: floorplan
	LAYOUT_ODB=$(FLOW_RESULTS)/2_floorplan.odb $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

clean: clean-flow
	rm -rf build/signoff build/model
