# equivalence proofs of mutants that change no port under the interface rules

FORMAL_DIR ?= $(or $(BUILD),build/avocet_pims)/formal
FORMAL_DESIGN_JSON ?= $(or $(DESIGN_JSON),design.json)
FORMAL_FIELD = python3 -c 'import json, sys; print(" ".join(json.load(open("$(FORMAL_DESIGN_JSON)"))[sys.argv[1]]))'
FORMAL_FILES := $(shell $(FORMAL_FIELD) files)
# the folder that holds the level's rtl/, empty for release 1.0
FORMAL_SOURCE := $(patsubst %rtl/pims_pkg.sv,%,$(firstword $(FORMAL_FILES)))
FORMAL_MACROS := $(shell $(FORMAL_FIELD) macros)
FORMAL_PROOFS := collector_flush_hold host_toggle_reset

# Each proof names the edit that makes its mutant, the registers that stay whole and are
# compared, and those that stay whole and may differ. A bracket in a name is written as ?.
collector_flush_hold_FILE := $(FORMAL_SOURCE)rtl/pims_collector.sv
collector_flush_hold_EDIT := s/^        flight_valid\[k\] <= 1'b0;/        flight_valid[k] <= (k == 2) ? flight_valid[1] : 1'b0;/
collector_flush_hold_KEEP := u_core_reset_sync.stage u_core_reset_sync.rst_out u_host_reset_sync.stage \
  u_host_reset_sync.rst_out u_ingress.host_reset_seen u_abort.flush u_collector.flight_valid?1? \
  u_collector.u_tags0.write_ptr u_collector.u_tags0.read_ptr u_collector.u_tags1.write_ptr u_collector.u_tags1.read_ptr
collector_flush_hold_APART := u_collector.flight_valid?2?

host_toggle_reset_FILE := $(FORMAL_SOURCE)rtl/pims_host_phase.sv
host_toggle_reset_EDIT := s/^      toggle <= 1'b0;/      toggle <= 1'b1;/
host_toggle_reset_KEEP := u_core_reset_sync.stage u_core_reset_sync.rst_out u_host_reset_sync.stage \
  u_host_reset_sync.rst_out u_collector.u_jobs.state?0? u_collector.u_jobs.state?1?
host_toggle_reset_APART := u_host_phase.toggle u_host_phase.toggle_seen u_host_phase.host_phase

FORMAL_SCRIPTS := formal/formal.mk formal/design.tcl formal/miter.tcl formal/kit_cells.v $(wildcard models/*.v)

$(FORMAL_DIR)/%/proof.il: formal/%.sv formal/%.sby $(FORMAL_SCRIPTS) $(SOURCE_READY) $(FORMAL_FILES) $(FORMAL_DESIGN_JSON)
	@rm -rf $(FORMAL_DIR)/$*
	@mkdir -p $(FORMAL_DIR)/$*/gate
	@cp --parents $(FORMAL_FILES) $(FORMAL_DIR)/$*/gate/
	@sed -i "$($*_EDIT)" $(FORMAL_DIR)/$*/gate/$($*_FILE)
	@changed=$$(diff $($*_FILE) $(FORMAL_DIR)/$*/gate/$($*_FILE) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "FAIL  $*: the mutant edit changed $$changed lines of $($*_FILE)"; exit 1; fi
	@echo "build $*"
	@FORMAL_ROOT=. FORMAL_NAME=gold FORMAL_FILES="$(FORMAL_FILES)" FORMAL_OUT=$(FORMAL_DIR)/$*/gold.il \
	  yosys -q -l $(FORMAL_DIR)/$*/gold.log -c formal/design.tcl > /dev/null 2>&1 \
	  || { tail -n 5 $(FORMAL_DIR)/$*/gold.log; exit 1; }
	@FORMAL_ROOT=$(FORMAL_DIR)/$*/gate FORMAL_NAME=gate FORMAL_FILES="$(FORMAL_FILES)" FORMAL_OUT=$(FORMAL_DIR)/$*/gate.il \
	  yosys -q -l $(FORMAL_DIR)/$*/gate.log -c formal/design.tcl > /dev/null 2>&1 \
	  || { tail -n 5 $(FORMAL_DIR)/$*/gate.log; exit 1; }
	@FORMAL_GOLD=$(FORMAL_DIR)/$*/gold.il FORMAL_GATE=$(FORMAL_DIR)/$*/gate.il FORMAL_MACROS="$(FORMAL_MACROS)" \
	  FORMAL_KEEP="$($*_KEEP)" FORMAL_APART="$($*_APART)" FORMAL_HARNESS=formal/$*.sv FORMAL_OUT=$@ \
	  yosys -q -l $(FORMAL_DIR)/$*/miter.log -c formal/miter.tcl > /dev/null 2>&1 \
	  || { tail -n 5 $(FORMAL_DIR)/$*/miter.log; exit 1; }

# Every proof runs again. sby fails on a counterexample, an undecided induction, a cover
# not reached and its timeout.
formal-mutants: $(foreach proof,$(FORMAL_PROOFS),$(FORMAL_DIR)/$(proof)/proof.il)
	@failed=""; \
	for proof in $(FORMAL_PROOFS); do \
	  cp formal/$$proof.sby $(FORMAL_DIR)/$$proof/; \
	  if (cd $(FORMAL_DIR)/$$proof && sby -f -j 4 $$proof.sby > sby.log 2>&1); then \
	    echo "ok    $$proof"; \
	  else \
	    echo "FAIL  $$proof (log $(FORMAL_DIR)/$$proof/sby.log)"; \
	    grep -E 'summary: (engine|  failed|counterexample|unreached)|DONE' $(FORMAL_DIR)/$$proof/sby.log | tail -n 6; \
	    failed="$$failed $$proof"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FORMAL MUTANTS FAIL:$$failed"; exit 1; fi; \
	echo "FORMAL MUTANTS PASS"

.PHONY: formal-mutants
