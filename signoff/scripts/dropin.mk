# A later release drops into release 3.1's place on the chip. Its LEF must keep
# release 3.1's outline, pin names, layers and shapes exactly, and its Liberty
# arcs and pin capacitances are listed against release 3.1's at every corner.
# Those values move with the level's own clock insertion and scan order, so the
# comparison of the models lists them and fails only on a file that it cannot read.
DROPIN_REFERENCE ?= build/$(LOWPOWER_LEVEL)/handoff
DROPIN_NAMES ?= reference,$(LEVEL)
DROPIN_REFERENCE_VIEWS = $(DROPIN_REFERENCE)/$(DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(DROPIN_REFERENCE)/$(DESIGN)_$(corner).lib)
DROPIN_LEF_REPORT = $(REPORTS_DIR)/dropin_lef.txt
DROPIN_ARCS_REPORT = $(REPORTS_DIR)/liberty_arcs.txt

define DROPIN_REFERENCE_CHECK
	@for view in $(1); do \
	  test -f $$view || { echo "DROP-IN FAIL: no reference view $$view"; exit 1; }; \
	done
endef

dropin-check: $(HANDOFF_LEF) $(HANDOFF_LIBS)
	$(call DROPIN_REFERENCE_CHECK,$(DROPIN_REFERENCE_VIEWS))
	@mkdir -p $(REPORTS_DIR)
	@python3 signoff/scripts/dropin_lef.py --macro $(DESIGN) --names $(DROPIN_NAMES) \
	  $(DROPIN_REFERENCE)/$(DESIGN).lef $(HANDOFF_LEF) > $(DROPIN_LEF_REPORT); \
	lef=$$?; tail -n 1 $(DROPIN_LEF_REPORT); \
	python3 signoff/scripts/liberty_arcs.py --cell $(DESIGN) --names $(DROPIN_NAMES) --report $(DROPIN_ARCS_REPORT) \
	  $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) $(DROPIN_REFERENCE)/$(DESIGN)_$(corner).lib \
	    $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib); \
	arcs=$$?; echo "reports: $(DROPIN_LEF_REPORT) $(DROPIN_ARCS_REPORT)"; \
	[ $$lef -eq 0 ] && [ $$arcs -eq 0 ]

# The same LEF comparison on a copy of the level's LEF with one host pin moved
# by one M5 track (48 nm) along the north edge. It passes only when the
# comparison fails on that pin.
DROPIN_FAULT_DIR = $(BUILD)/dropin_fault
DROPIN_FAULT_PIN := host_in_data[0]

dropin-check-fault: $(HANDOFF_LEF)
	$(call DROPIN_REFERENCE_CHECK,$(DROPIN_REFERENCE)/$(DESIGN).lef)
	rm -rf $(DROPIN_FAULT_DIR)
	mkdir -p $(DROPIN_FAULT_DIR)
	awk -v pin='$(DROPIN_FAULT_PIN)' -v CONVFMT=%.4f \
	  '$$1 == "PIN" { inside = ($$2 == pin) } $$1 == "END" && $$2 == pin { inside = 0 } \
	  inside && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; moved++ } { print } END { exit !moved }' \
	  $(HANDOFF_LEF) > $(DROPIN_FAULT_DIR)/$(DESIGN).lef
	! python3 signoff/scripts/dropin_lef.py --macro $(DESIGN) --names $(DROPIN_NAMES) \
	  $(DROPIN_REFERENCE)/$(DESIGN).lef $(DROPIN_FAULT_DIR)/$(DESIGN).lef > $(DROPIN_FAULT_DIR)/dropin_lef.txt
	grep -v '^note  ' $(DROPIN_FAULT_DIR)/dropin_lef.txt
	grep -qF 'pin $(DROPIN_FAULT_PIN): ' $(DROPIN_FAULT_DIR)/dropin_lef.txt

.PHONY: dropin-check dropin-check-fault
