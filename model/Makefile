# ============================================================================
# Makefile    Murphi models and the bank scheduler model
# ============================================================================

RUMUR    ?= rumur
CC       ?= cc
PYTHON   ?= python3
THREADS  ?= 3
LIMIT    ?= 300
BUILD    ?= ../build/model

MODELS   := messages pipeline

.PHONY: all scheduler $(MODELS) clean

all: $(MODELS)

# The message model proves progress as a liveness property. The pipeline model
# ends a run when it drains, so a stuck state is one that no input changes.
messages: DEADLOCK := off
pipeline: DEADLOCK := stuttering

# ----------------------------------------------------------------------------
# Murphi
# ----------------------------------------------------------------------------

$(MODELS): %: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) --output $(BUILD)/$@.c $<
	$(CC) -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@status=0; \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, run past $(LIMIT) s, the model must be cut down"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -A2 "error trace for\|violated" $(BUILD)/$@.log | head -6; \
	  echo "$@: FAIL (exit $$status), trace in $(BUILD)/$@.log"; exit 1; \
	fi; \
	states=$$(grep "states, .* rules fired" $(BUILD)/$@.log | sed 's/^[[:space:]]*//; s/\.$$//'); \
	echo "$@: pass, $$states"

# ----------------------------------------------------------------------------
# Bank scheduler
# ----------------------------------------------------------------------------

scheduler:
	$(PYTHON) bank_scheduler.py

clean:
	rm -rf $(BUILD)
