# ============================================================================
# Makefile    Build, test and sign-off of the rsm block
# ============================================================================

SIGNOFF     ?= signoff
OPENROAD    ?= openroad
CONFIG      := signoff/rsm.toml
PLACED_ODB   = $(FLOW_RESULTS)/3_place.odb

.PHONY: all test mutants model scheduler early check-layout ci signoff clean

all: test

include flow/flow.mk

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
	LAYOUT_ODB=$(PLACED_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/check_layout.tcl

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci: test place early check-layout

signoff:
	$(SIGNOFF) run $(CONFIG)

clean: clean-flow
	rm -rf build/signoff build/model
