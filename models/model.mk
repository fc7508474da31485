# ==========================================================================
# model.mk: build and run the Murphi models
# ==========================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/models
MODEL_NAMES   := wfu_messages wfu_pipeline
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# Verifier source
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --value-type int16_t --output $@ $<

# Verifier
$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Runs
# A run passes only on exit 0 with rumur's closing "No error found".
# A timeout (exit 124) or a crash fails like a counterexample.
.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$states, $$seconds s"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, timeout after $(MODEL_SECONDS) s, see $$log"; \
	    status=1; \
	  else \
	    echo "model $$name: FAIL, exit $$code, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
