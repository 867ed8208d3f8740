# ============================================================================
# eco.mk    Make targets of the metal-only respin
# ============================================================================

ECO_WORK       ?= build/eco
ECO_FLOW        = $(ECO_WORK)/flow
ECO_VARIANT    ?= eco
ECO_THREADS    ?= $(FLOW_THREADS)
ECO_BASE_ODB   ?= $(FLOW_RESULTS)/5_2_route_eco.odb
ECO_BASE_SDC   ?= $(FLOW_RESULTS)/6_1_fill.sdc
ECO_BASE_SYNTH ?= $(FLOW_RESULTS)/1_2_yosys.v
ECO_SYNTH       = $(ECO_FLOW)/results/asap7/rsm/base/1_2_yosys.v
ECO_RESULTS     = $(ECO_FLOW)/results/asap7/rsm/$(ECO_VARIANT)
ECO_SOURCES     = $(ECO_WORK)/rtl/rsm_pkg.sv \
                  $(filter-out $(ECO_WORK)/rtl/rsm_pkg.sv,$(sort $(wildcard $(ECO_WORK)/rtl/*.sv)))

ECO_ORFS        = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           FLOW_HOME=$(FLOW_HOME) \
           DESIGN_CONFIG=flow/config.mk \
           WORK_HOME=$(ECO_FLOW) \
           NUM_CORES=$(ECO_THREADS) \
           DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco-rtl eco-synth eco clean-eco

# ----------------------------------------------------------------------------
# Patched copy of the design
# ----------------------------------------------------------------------------

# The testbench of the respin is a patch of its own. Without it the copy keeps the base testbench.
eco-rtl:
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r rtl tb $(ECO_WORK)/
	patch -p1 -d $(ECO_WORK) --no-backup-if-mismatch < eco/rtl.patch
	if [ -f eco/tb.patch ]; then \
	  patch -p1 -d $(ECO_WORK) --no-backup-if-mismatch < eco/tb.patch; \
	else \
	  echo "eco-rtl: no eco/tb.patch, the copy keeps the base testbench"; \
	fi
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_WORK)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Same settings as the base synthesis, so that the netlist is the reference of the respin's proof
eco-synth: eco-rtl
	$(ECO_ORFS) synth VERILOG_FILES='$(ECO_SOURCES)' DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL'

# ----------------------------------------------------------------------------
# Layout change on the base's routed database
# ----------------------------------------------------------------------------

# The router of the respin takes the whole block again, so it keeps the route step's allocator, which
# returns the memory of each batch
ECO_ALLOCATOR   = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# The base's routed database before its fill cells, which the script places again after routing
eco_fill_cells = $(shell $(ECO_ORFS) print-FILL_CELLS 2>/dev/null | sed -n 's/^FILL_CELLS: //p')

eco: eco-synth
	mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs/asap7/rsm/$(ECO_VARIANT)
	LD_PRELOAD=$(wildcard $(ECO_ALLOCATOR)) \
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_SYNTH=$(ECO_BASE_SYNTH) ECO_OUTPUT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_FILL_CELLS='$(eco_fill_cells)' \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) \
	  -log $(ECO_FLOW)/logs/asap7/rsm/$(ECO_VARIANT)/6_0_eco.log -exit eco/eco.tcl
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

clean-eco:
	rm -rf $(ECO_WORK)
