# ============================================================================
# views.mk    Hand-off views of a routed rsm revision
# ============================================================================

VIEWS_RESULTS    ?= $(FLOW_RESULTS)
VIEWS_OUT        ?= build/views/base
VIEWS_SIGNOFF    ?= build/signoff/rsm
VIEWS_SPARE_MAPS ?= build/checks/base/spare_map.csv
VIEWS_CORNERS    ?= slow typical fast
VIEWS_MODES      ?= func shift capture
STA              ?= sta

VIEWS_ODB        = $(VIEWS_RESULTS)/6_final.odb
VIEWS_LIBS       = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lib/rsm_$(corner).lib)
VIEWS_SPEFS      = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/rsm_$(corner).spef)
VIEWS_COPIES     =

VIEWS_ENV = VIEWS_RESULTS='$(VIEWS_RESULTS)' VIEWS_ODB='$(VIEWS_ODB)' VIEWS_OUT='$(VIEWS_OUT)' \
            VIEWS_SIGNOFF='$(VIEWS_SIGNOFF)' VIEWS_SPARE_MAPS='$(VIEWS_SPARE_MAPS)' \
            VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_MODES='$(VIEWS_MODES)'

.PHONY: views-revision

# ----------------------------------------------------------------------------
# Library sets of the flow
# ----------------------------------------------------------------------------

# The flow's own settings name each corner's libraries and the extraction rules, so the views read the
# platform's files where they lie.
views_flow = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

VIEWS_LIBERTY_slow    = SLOW_LIB_FILES
VIEWS_LIBERTY_fast    = FAST_LIB_FILES
VIEWS_LIBERTY_typical = TC_NLDM_LIB_FILES ADDITIONAL_LIBS

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

define views_copy
VIEWS_COPIES += $(1)
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call views_copy,$(VIEWS_OUT)/gds/rsm.gds,$(VIEWS_RESULTS)/6_final.gds))
$(eval $(call views_copy,$(VIEWS_OUT)/netlist/rsm.v,$(VIEWS_RESULTS)/6_final.v))
$(eval $(call views_copy,$(VIEWS_OUT)/sdc/6_final.sdc,$(VIEWS_RESULTS)/6_final.sdc))
$(foreach mode,$(VIEWS_MODES) common,$(eval $(call views_copy,$(VIEWS_OUT)/sdc/$(mode).sdc,constraints/$(mode).sdc)))
# Each revision's map keeps its folder's name, so that the maps before and after the respin stand side by side
$(foreach map,$(VIEWS_SPARE_MAPS),$(eval $(call views_copy,$(VIEWS_OUT)/spare/$(notdir $(patsubst %/,%,$(dir $(map))))_$(notdir $(map)),$(map))))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(VIEWS_OUT)/lef/rsm.lef: $(VIEWS_ODB) scripts/views/abstract.tcl
	@mkdir -p $(@D) $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/views/abstract.tcl > $(VIEWS_OUT)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/abstract.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing model and parasitics of each corner
# ----------------------------------------------------------------------------

# One openroad session a corner, because with several corners loaded the fast model takes the slow
# corner's clock-to-output.
$(VIEWS_OUT)/lib/rsm_%.lib $(VIEWS_OUT)/spef/rsm_%.spef: $(VIEWS_ODB) scripts/views/corner.tcl \
                                                       constraints/views.sdc constraints/func.sdc constraints/common.sdc
	@mkdir -p $(VIEWS_OUT)/lib $(VIEWS_OUT)/spef $(VIEWS_OUT)/logs
	VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) \
	VIEWS_LIBERTY='$(foreach variable,$(VIEWS_LIBERTY_$*),$(call views_flow,$(variable)))' \
	VIEWS_RC_RULES='$(call views_flow,RCX_RULES)' \
	VIEWS_LIB=$(VIEWS_OUT)/lib/rsm_$*.lib VIEWS_SPEF=$(VIEWS_OUT)/spef/rsm_$*.spef \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/views/corner.tcl > $(VIEWS_OUT)/logs/corner_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/corner_$*.log; exit 1; }

$(VIEWS_OUT)/lib/clock_to_output.txt: $(VIEWS_LIBS) $(VIEWS_OUT)/netlist/rsm.v scripts/views/liberty_check.tcl
	$(VIEWS_ENV) $(STA) -no_init -no_splash -exit scripts/views/liberty_check.tcl

# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

$(VIEWS_OUT)/timing/summary.txt: $(VIEWS_SIGNOFF)/report.json $(VIEWS_ODB) scripts/views/signoff_reports.tcl
	$(VIEWS_ENV) tclsh scripts/views/signoff_reports.tcl

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

views-revision: $(VIEWS_OUT)/MANIFEST

$(VIEWS_OUT)/MANIFEST: $(VIEWS_COPIES) $(VIEWS_OUT)/lef/rsm.lef $(VIEWS_LIBS) $(VIEWS_SPEFS) \
                       $(VIEWS_OUT)/lib/clock_to_output.txt $(VIEWS_OUT)/timing/summary.txt scripts/views/manifest.tcl
	$(VIEWS_ENV) tclsh scripts/views/manifest.tcl
