MODEL_DIR := model
MODEL_BUILD ?= build/model
MODEL_NAMES := pims_protocol pims_issue pims_issue_8000
MODEL_THREADS ?= 4
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# every model must report no error; an unreached cover, a failed liveness
# property and a state with no successor all count as errors
.PHONY: model
model:
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  $(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --colour off --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  if ! $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	     || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -v "states explored\|constraints proved" $(MODEL_BUILD)/$$name.log | tail -n 60; \
	    echo "model: $$name FAILED (log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep "rules fired in" $(MODEL_BUILD)/$$name.log; \
	done
