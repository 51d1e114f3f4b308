CHECK_SCRIPTS = signoff/scripts
CHECK_BUILD ?= build/checks
CHECK_PYTHON ?= PYTHONDONTWRITEBYTECODE=1 python3
CHECK_SEED ?= 1

# inputs
CHECK_LAYOUT ?= $(if $(FINAL_DEF),$(FINAL_DEF),build/avocet_pims/final/avocet_pims.def)
CHECK_NETLIST ?=
CHECK_SYNTH_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),build/avocet_pims/synth/avocet_pims.v)
# each mode's constraint files, read in order in one session
CHECK_FUNC_SDC ?= $(if $(FUNC_SDC),$(FUNC_SDC),constraints/func.sdc)
CHECK_SHIFT_SDC ?= $(if $(SHIFT_SDC),$(SHIFT_SDC),constraints/shift.sdc)
CHECK_SPEF ?=
CHECK_FLOORPLAN_RECORD ?= $(if $(RESULTS_DIR),$(RESULTS_DIR),build/avocet_pims/results)/floorplan_area.txt
CHECK_RTL_FILES ?= $(if $(RTL_FILES),$(RTL_FILES),rtl/pims_pkg.sv $(filter-out rtl/pims_pkg.sv,$(sort $(wildcard rtl/*.sv))))
CHECK_MACROS = fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
CHECK_MACRO_MODELS = $(addprefix models/,$(addsuffix .v,$(CHECK_MACROS)))
# whatever makes the RTL files, such as a patched copy
CHECK_RTL_READY ?= $(SOURCE_READY)
# the ECO record of the spare cells in use, on a level that took spares into use
CHECK_SPARE_USED ?= $(SPARE_RECORD)

# kit views: the RTL instantiates the clock mux and gate cells, netlists get models from Liberty
CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_KIT_MODELS = $(addprefix $(CHECK_KIT)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
CHECK_LIBERTY_TT = $(shell MACRO_MASTERS="$(MACRO_MASTERS)" FLOW_HOME=$(FLOW_HOME) tclsh $(CHECK_SCRIPTS)/kit_liberty.tcl tt)

CHECK_LAYOUT_ENV = CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_FUNC_SDC="$(CHECK_FUNC_SDC)" CHECK_SHIFT_SDC="$(CHECK_SHIFT_SDC)" \
  CHECK_SPEF=$(CHECK_SPEF) CHECK_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) CHECK_CLOCK_SLEW_LIMIT=$(CHECK_CLOCK_SLEW_LIMIT)
CHECK_REPORT_LINES = grep -E '^(ok|FAIL|layout|final|hold buffers|standard-cell|spare flops|[A-Z ]+ (PASS|FAIL))'

CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# A damaged copy of the constraints edits the mode's shared file, the last of
# its list, and keeps the level's period files ahead of it.
CHECK_SHARED_SDC = $(lastword $(1))
CHECK_DAMAGED_SDC = "$(strip $(filter-out $(lastword $(1)),$(1)) $(2))"

CHECK_TARGETS = check-scan-shift check-reset-xprop check-reset-xprop-netlist check-hold-tt check-targets \
  check-handoff-sdc
CHECK_FAULT_TARGETS = check-scan-shift-fault check-reset-xprop-fault check-hold-tt-fault check-targets-fault \
  check-handoff-sdc-fault

# a level with spare cells (CHECK_SPARES=1) also checks them and gives the control endpoints' slack
CHECK_SPARES ?=
ifneq ($(CHECK_SPARES),)
CHECK_TARGETS += check-spares check-control-slack
CHECK_FAULT_TARGETS += check-spares-fault check-control-slack-fault
endif

own-checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	  echo "== $$check"; \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-faults:
	@failed=""; \
	for check in $(CHECK_FAULT_TARGETS); do \
	  echo "== $$check"; \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "damaged inputs not caught:$$failed"; exit 1; fi; \
	echo "every damaged input was caught"

# scan shift through every chain
# $(1) netlist, $(2) work folder; passes only on a whole trace and a clean shift
define CHECK_SCAN_SHIFT
	@test -f $(1) || { echo "FAIL  missing input: $(1)"; exit 1; }
	@mkdir -p $(2)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/cell_models.py --liberty $(CHECK_LIBERTY_TT) --netlist $(1) \
	  --skip $(CHECK_MACROS) -o $(2)/cells.v
	@printf '%s\n' $(2)/cells.v $(CHECK_MACRO_MODELS) $(1) $(CHECK_SCRIPTS)/scan_shift_tb.sv > $(2)/files.f
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_chains.py $(1) $(if $(CHECK_SPARE_USED),--used $(CHECK_SPARE_USED)) \
	  -o $(2)/chains.txt > $(2)/trace.log 2>&1; \
	trace=$$?; grep -v '^ok    chain' $(2)/trace.log; \
	$(call CHECK_SIM,$(2)/files.f,scan_shift_tb) +chains=$(2)/chains.txt > $(2)/sim.log 2>&1; \
	grep -E '^(ok|FAIL) |^chain [0-9]+:' $(2)/sim.log; \
	if [ $$trace = 0 ] && grep -q '^SCAN SHIFT PASS' $(2)/sim.log; then echo "SCAN SHIFT PASS"; \
	else echo "SCAN SHIFT FAIL (log $(2)/sim.log)"; exit 1; fi
endef

CHECK_SCAN_DIR = $(CHECK_BUILD)/scan_shift
CHECK_SCAN_NETLIST = $(if $(CHECK_NETLIST),$(CHECK_NETLIST),$(CHECK_SCAN_DIR)/avocet_pims.v)

check-scan-netlist:
	@mkdir -p $(CHECK_SCAN_DIR)
	@if [ -z "$(CHECK_NETLIST)" ]; then \
	  CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_NETLIST_OUT=$(CHECK_SCAN_NETLIST) FLOW_HOME=$(FLOW_HOME) \
	    $(CHECK_PNR) $(CHECK_SCRIPTS)/write_netlist.tcl > $(CHECK_SCAN_DIR)/write_netlist.log 2>&1 \
	    || { grep FAIL $(CHECK_SCAN_DIR)/write_netlist.log || tail -n 5 $(CHECK_SCAN_DIR)/write_netlist.log; exit 1; }; \
	fi

check-scan-shift: check-scan-netlist
	$(call CHECK_SCAN_SHIFT,$(CHECK_SCAN_NETLIST),$(CHECK_SCAN_DIR))

# one chain cut (scan input tied low) and one flop that captures instead of shifting (scan enable tied
# low); with spares in use, one of their flops left out of the ECO record
check-scan-shift-fault: check-scan-netlist
	@mkdir -p $(CHECK_SCAN_DIR)/cut $(CHECK_SCAN_DIR)/capture
	@for damage in cut capture; do \
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_break.py $(CHECK_SCAN_NETLIST) --damage $$damage \
	    -o $(CHECK_SCAN_DIR)/$$damage/avocet_pims.v || exit 1; \
	  $(CHECK_MAKE) check-scan-shift-damaged CHECK_SCAN_DAMAGE=$$damage \
	    > $(CHECK_SCAN_DIR)/$$damage/check.log 2>&1; \
	  grep -E '^FAIL|SCAN SHIFT' $(CHECK_SCAN_DIR)/$$damage/check.log; \
	  grep -q '^FAIL  chain 5:' $(CHECK_SCAN_DIR)/$$damage/check.log \
	    && grep -q '^SCAN SHIFT FAIL' $(CHECK_SCAN_DIR)/$$damage/check.log \
	    || { echo "scan shift check missed the $$damage damage"; exit 1; }; \
	done
	@echo "scan shift check caught both damaged netlists"
ifneq ($(CHECK_SPARE_USED),)
	@test -f $(CHECK_SPARE_USED) || { echo "FAIL  missing input: $(CHECK_SPARE_USED)"; exit 1; }
	@mkdir -p $(CHECK_SCAN_DIR)/record
	@flop=$$(awk -F '\t' '$$2 ~ /^DFF/ { name = $$1 } END { print name }' $(CHECK_SPARE_USED)); \
	[ -n "$$flop" ] || { echo "no flop in $(CHECK_SPARE_USED)"; exit 1; }; \
	awk -F '\t' -v flop=$$flop '$$1 != flop' $(CHECK_SPARE_USED) > $(CHECK_SCAN_DIR)/record/spares.txt; \
	cp $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_DIR)/record/avocet_pims.v; \
	$(CHECK_MAKE) check-scan-shift-damaged CHECK_SCAN_DAMAGE=record \
	  CHECK_SPARE_USED=$(CHECK_SCAN_DIR)/record/spares.txt > $(CHECK_SCAN_DIR)/record/check.log 2>&1; \
	grep -E '^FAIL|SCAN SHIFT' $(CHECK_SCAN_DIR)/record/check.log; \
	grep '^FAIL  non-scan flops' $(CHECK_SCAN_DIR)/record/check.log | grep -qF "$$flop is a spare in use" \
	  && grep -q '^SCAN SHIFT FAIL' $(CHECK_SCAN_DIR)/record/check.log \
	  || { echo "scan shift check missed $$flop taken off the ECO record"; exit 1; }
	@echo "scan shift check caught a spare flop in use that the ECO record leaves out"
endif

check-scan-shift-damaged:
	$(call CHECK_SCAN_SHIFT,$(CHECK_SCAN_DIR)/$(CHECK_SCAN_DAMAGE)/avocet_pims.v,$(CHECK_SCAN_DIR)/$(CHECK_SCAN_DAMAGE))

# no control output unknown after the resets
# $(1) design files, $(2) work folder
define CHECK_RESET_XPROP
	@mkdir -p $(2)
	@printf '%s\n' $(1) $(CHECK_SCRIPTS)/reset_xprop_tb.sv $(CHECK_SCRIPTS)/reset_xprop_clock_check.sv > $(2)/files.f
	@$(call CHECK_SIM,$(2)/files.f,reset_xprop_tb) > $(2)/sim.log 2>&1; \
	grep -E ' is [01xz]+$$|samples|RESET XPROP' $(2)/sim.log | head -n 30; \
	if grep -q '^RESET XPROP PASS' $(2)/sim.log; then true; \
	else echo "RESET XPROP FAIL (log $(2)/sim.log)"; exit 1; fi
endef

CHECK_XPROP_DIR = $(CHECK_BUILD)/reset_xprop

check-reset-xprop: $(CHECK_RTL_READY)
	$(call CHECK_RESET_XPROP,$(addprefix -v ,$(CHECK_KIT_MODELS)) $(CHECK_MACRO_MODELS) $(CHECK_RTL_FILES),$(CHECK_XPROP_DIR)/rtl)

check-reset-xprop-netlist:
	@test -f $(CHECK_SYNTH_NETLIST) || { echo "FAIL  missing input: $(CHECK_SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_XPROP_DIR)/netlist
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/cell_models.py --liberty $(CHECK_LIBERTY_TT) --netlist $(CHECK_SYNTH_NETLIST) \
	  --skip $(CHECK_MACROS) -o $(CHECK_XPROP_DIR)/netlist/cells.v
	$(call CHECK_RESET_XPROP,$(CHECK_XPROP_DIR)/netlist/cells.v $(CHECK_MACRO_MODELS) $(CHECK_SYNTH_NETLIST),$(CHECK_XPROP_DIR)/netlist)

# dfi_reset_n of the schedulers without its reset
check-reset-xprop-fault: $(CHECK_RTL_READY)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/reset_drop.py --rtl $(CHECK_RTL_FILES) --file pims_sched.sv \
	  --register dfi_reset_n -o $(CHECK_XPROP_DIR)/fault/rtl
	@$(CHECK_MAKE) check-reset-xprop-damaged > $(CHECK_XPROP_DIR)/fault/check.log 2>&1; \
	grep -E 'RESET XPROP|were unknown' $(CHECK_XPROP_DIR)/fault/check.log; \
	grep -q 'dfi0_reset_n is x' $(CHECK_XPROP_DIR)/fault/check.log \
	  && grep -q '^RESET XPROP FAIL' $(CHECK_XPROP_DIR)/fault/check.log \
	  || { echo "reset check missed the register without reset"; exit 1; }
	@echo "reset check caught the register without reset"

check-reset-xprop-damaged:
	$(call CHECK_RESET_XPROP,$(addprefix -v ,$(CHECK_KIT_MODELS)) $(CHECK_MACRO_MODELS) \
	  $(addprefix $(CHECK_XPROP_DIR)/fault/rtl/,$(notdir $(CHECK_RTL_FILES))),$(CHECK_XPROP_DIR)/fault)

# a level with memory clock gates (CHECK_MEMORY_GATES=1): the vector
# memories' gate with an unknown reset, so that its clock stays unknown
CHECK_MEMORY_GATES ?=
CHECK_CLOCK_FAULT_DIR = $(CHECK_XPROP_DIR)/clock_fault
ifneq ($(CHECK_MEMORY_GATES),)
CHECK_FAULT_TARGETS += check-reset-xprop-clock-fault
endif

check-reset-xprop-clock-fault: $(CHECK_RTL_READY)
	@rm -rf $(CHECK_CLOCK_FAULT_DIR)/rtl
	@mkdir -p $(CHECK_CLOCK_FAULT_DIR)/rtl
	@cp $(CHECK_RTL_FILES) $(CHECK_CLOCK_FAULT_DIR)/rtl/
	@sed -i 's/^    \.reset      (reset),$$/    .reset      (1'"'"'bx),/' $(CHECK_CLOCK_FAULT_DIR)/rtl/pims_vec_ram.sv
	@grep -q "1'bx" $(CHECK_CLOCK_FAULT_DIR)/rtl/pims_vec_ram.sv || { echo "the vector memories' gate was not found"; exit 1; }
	@$(CHECK_MAKE) check-reset-xprop-clock-damaged > $(CHECK_CLOCK_FAULT_DIR)/check.log 2>&1; \
	grep -E 'RESET XPROP|were unknown' $(CHECK_CLOCK_FAULT_DIR)/check.log; \
	grep -q 'u_vec_ram.g_macro.*u_clock_check clock is' $(CHECK_CLOCK_FAULT_DIR)/check.log \
	  && grep -q '^RESET XPROP FAIL' $(CHECK_CLOCK_FAULT_DIR)/check.log \
	  || { echo "reset check missed the gated clock left unknown"; exit 1; }
	@echo "reset check caught the gated clock left unknown"

check-reset-xprop-clock-damaged:
	$(call CHECK_RESET_XPROP,$(addprefix -v ,$(CHECK_KIT_MODELS)) $(CHECK_MACRO_MODELS) \
	  $(addprefix $(CHECK_CLOCK_FAULT_DIR)/rtl/,$(notdir $(CHECK_RTL_FILES))),$(CHECK_CLOCK_FAULT_DIR))

# hold at tt and the hold-buffer area by cause
CHECK_HOLD_DIR = $(CHECK_BUILD)/hold_tt

check-hold-tt:
	@mkdir -p $(CHECK_HOLD_DIR)
	@$(CHECK_LAYOUT_ENV) CHECK_WORK=$(CHECK_HOLD_DIR) $(CHECK_PNR) $(CHECK_SCRIPTS)/hold_tt.tcl \
	  > $(CHECK_HOLD_DIR)/hold_tt.log 2>&1; \
	$(CHECK_REPORT_LINES) $(CHECK_HOLD_DIR)/hold_tt.log; \
	grep -q '^HOLD TT PASS' $(CHECK_HOLD_DIR)/hold_tt.log \
	  || { grep -q '^HOLD TT FAIL' $(CHECK_HOLD_DIR)/hold_tt.log || tail -n 5 $(CHECK_HOLD_DIR)/hold_tt.log; exit 1; }

# about 12 % of the cell area in buffers named as hold repair names them, and 300 ps more hold uncertainty
check-hold-tt-fault:
	@mkdir -p $(CHECK_HOLD_DIR)/fault
	@CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_DAMAGED_LAYOUT=$(CHECK_HOLD_DIR)/fault/avocet_pims.def FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_PNR) $(CHECK_SCRIPTS)/hold_damage.tcl > $(CHECK_HOLD_DIR)/fault/damage.log 2>&1 \
	  || { tail -n 5 $(CHECK_HOLD_DIR)/fault/damage.log; exit 1; }
	@for mode in func shift; do \
	  sdc=$(call CHECK_SHARED_SDC,$(CHECK_FUNC_SDC)); [ $$mode = shift ] && sdc=$(call CHECK_SHARED_SDC,$(CHECK_SHIFT_SDC)); \
	  { cat $$sdc; echo 'set_clock_uncertainty -hold 300 [all_clocks]'; } > $(CHECK_HOLD_DIR)/fault/$$mode.sdc; \
	done
	@$(CHECK_MAKE) check-hold-tt CHECK_BUILD=$(CHECK_HOLD_DIR)/fault \
	  CHECK_LAYOUT=$(CHECK_HOLD_DIR)/fault/avocet_pims.def CHECK_SPEF= \
	  CHECK_FUNC_SDC=$(call CHECK_DAMAGED_SDC,$(CHECK_FUNC_SDC),$(CHECK_HOLD_DIR)/fault/func.sdc) \
	  CHECK_SHIFT_SDC=$(call CHECK_DAMAGED_SDC,$(CHECK_SHIFT_SDC),$(CHECK_HOLD_DIR)/fault/shift.sdc) \
	  > $(CHECK_HOLD_DIR)/fault/check.log 2>&1; \
	grep -E '^FAIL  hold' $(CHECK_HOLD_DIR)/fault/check.log; \
	grep -q '^FAIL  hold tt' $(CHECK_HOLD_DIR)/fault/check.log \
	  && grep -q '^FAIL  hold buffers [0-9]' $(CHECK_HOLD_DIR)/fault/check.log \
	  || { echo "hold check missed the damaged layout"; exit 1; }
	@echo "hold check caught the damaged layout"

# utilization, skew and insertion, SLVT share, clock-pin slew
CHECK_TARGETS_DIR = $(CHECK_BUILD)/targets
# a level's start and final ceiling; where they are empty the check keeps the releases' start
CHECK_UTILIZATION_LIMITS = CHECK_START=$(CHECK_START) CHECK_START_TOLERANCE=$(CHECK_START_TOLERANCE) \
  CHECK_FINAL_MAX=$(CHECK_FINAL_MAX)

check-targets:
	@mkdir -p $(CHECK_TARGETS_DIR)
	@$(CHECK_LAYOUT_ENV) CHECK_WORK=$(CHECK_TARGETS_DIR) CHECK_FLOORPLAN_RECORD=$(CHECK_FLOORPLAN_RECORD) \
	  CHECK_SPARE_USED=$(CHECK_SPARE_USED) $(CHECK_UTILIZATION_LIMITS) \
	  $(CHECK_PNR) $(CHECK_SCRIPTS)/targets.tcl > $(CHECK_TARGETS_DIR)/targets.log 2>&1; \
	$(CHECK_REPORT_LINES) $(CHECK_TARGETS_DIR)/targets.log; \
	grep -q '^TARGETS PASS' $(CHECK_TARGETS_DIR)/targets.log \
	  || { grep -q '^TARGETS FAIL' $(CHECK_TARGETS_DIR)/targets.log || tail -n 5 $(CHECK_TARGETS_DIR)/targets.log; exit 1; }

# 35 % SLVT, one register clocked from the port, one register file's write clock behind delay cells,
# a floorplan at 50 %, a 5 ps clock-path slew limit, and where the level has a final ceiling, cells
# over it
check-targets-fault:
	@mkdir -p $(CHECK_TARGETS_DIR)/fault
	@CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_DAMAGED_LAYOUT=$(CHECK_TARGETS_DIR)/fault/avocet_pims.def \
	  CHECK_DAMAGED_RECORD=$(CHECK_TARGETS_DIR)/fault/floorplan_area.txt CHECK_SPARE_USED=$(CHECK_SPARE_USED) \
	  CHECK_FINAL_MAX=$(CHECK_FINAL_MAX) FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_PNR) $(CHECK_SCRIPTS)/targets_damage.tcl > $(CHECK_TARGETS_DIR)/fault/damage.log 2>&1 \
	  || { tail -n 5 $(CHECK_TARGETS_DIR)/fault/damage.log; exit 1; }
	@for mode in func shift; do \
	  sdc=$(call CHECK_SHARED_SDC,$(CHECK_FUNC_SDC)); [ $$mode = shift ] && sdc=$(call CHECK_SHARED_SDC,$(CHECK_SHIFT_SDC)); \
	  { cat $$sdc; echo 'set_max_transition 5 -clock_path [all_clocks]'; } > $(CHECK_TARGETS_DIR)/fault/$$mode.sdc; \
	done
	@$(CHECK_MAKE) check-targets CHECK_BUILD=$(CHECK_TARGETS_DIR)/fault \
	  CHECK_LAYOUT=$(CHECK_TARGETS_DIR)/fault/avocet_pims.def CHECK_SPEF= \
	  CHECK_FLOORPLAN_RECORD=$(CHECK_TARGETS_DIR)/fault/floorplan_area.txt \
	  CHECK_FUNC_SDC=$(call CHECK_DAMAGED_SDC,$(CHECK_FUNC_SDC),$(CHECK_TARGETS_DIR)/fault/func.sdc) \
	  CHECK_SHIFT_SDC=$(call CHECK_DAMAGED_SDC,$(CHECK_SHIFT_SDC),$(CHECK_TARGETS_DIR)/fault/shift.sdc) \
	  > $(CHECK_TARGETS_DIR)/fault/check.log 2>&1; \
	grep -E '^FAIL  (starting|SLVT|skew func [a-z]+ ck_(core|host)|clock-pin)' $(CHECK_TARGETS_DIR)/fault/check.log; \
	for item in 'starting utilization' 'SLVT cells' 'skew func ss ck_core' 'clock-pin slew'; do \
	  grep -q "^FAIL  $$item" $(CHECK_TARGETS_DIR)/fault/check.log \
	    || { echo "targets check missed the damage behind: $$item"; exit 1; }; \
	done; \
	late_pin=$$(sed -n 's/^targets damage: \(.*\) behind [0-9]* delay cells$$/\1/p' $(CHECK_TARGETS_DIR)/fault/damage.log); \
	[ -n "$$late_pin" ] || { echo "no late write clock in $(CHECK_TARGETS_DIR)/fault/damage.log"; exit 1; }; \
	grep '^FAIL  skew func ss ck_host: ' $(CHECK_TARGETS_DIR)/fault/check.log | grep -qF " to $$late_pin (limit" \
	  || { echo "targets check missed the damage behind: late $$late_pin"; exit 1; }
ifneq ($(CHECK_SPARES),)
	@flops=$$(sed -n 's/^targets damage: spare flop \([^ ]*\) .*/\1/p' $(CHECK_TARGETS_DIR)/fault/damage.log); \
	[ $$(echo $$flops | wc -w) = 2 ] || { echo "no spare flops damaged in $(CHECK_TARGETS_DIR)/fault/damage.log"; exit 1; }; \
	grep '^FAIL  spare flops clocked' $(CHECK_TARGETS_DIR)/fault/check.log; \
	for flop in $$flops; do \
	  grep '^FAIL  spare flops clocked' $(CHECK_TARGETS_DIR)/fault/check.log | grep -qF "$$flop" \
	    || { echo "targets check missed the damage behind: spare flop $$flop"; exit 1; }; \
	done
endif
ifneq ($(CHECK_FINAL_MAX),)
	@grep '^FAIL  final utilization' $(CHECK_TARGETS_DIR)/fault/check.log \
	  || { echo "targets check missed the damage behind: final utilization"; exit 1; }
endif
	@echo "targets check caught every damage"

# spare cells: structure, chains, distance to the nearest module, area and share by region
# The chains are compared with the level without spares, or where there is none (CHECK_SPARE_REFERENCE
# empty) with the synthesized flops and the planned chains.
CHECK_SPARE_DB ?= $(if $(ECO_ODB),$(ECO_ODB),build/avocet_pims_8000_spare/results/7_eco.odb)
CHECK_SPARE_REFERENCE ?= $(if $(GRADE_LEVEL),build/$(GRADE_LEVEL)/final/$(DESIGN).v,build/avocet_pims_8000/final/avocet_pims.v)
CHECK_SPARE_SYNTHESIZED ?= $(SYNTH_NETLIST)
CHECK_SPARES_DIR = $(CHECK_BUILD)/spares

# the placed database against the grade's placed netlist, before the tree step
check-spares-placed: $(PLACE_DEF)
	@$(CHECK_MAKE) check-spares CHECK_BUILD=$(CHECK_BUILD)/placed CHECK_SPARE_PLACED=1 \
	  CHECK_SPARE_DB=$(PLACE_ODB) CHECK_SPARE_REFERENCE=$(GRADE_BUILD)/results/4_place.v

check-spares:
	@mkdir -p $(CHECK_SPARES_DIR)
	@CHECK_SPARE_DB=$(CHECK_SPARE_DB) CHECK_SPARE_REFERENCE=$(CHECK_SPARE_REFERENCE) CHECK_WORK=$(CHECK_SPARES_DIR) \
	  CHECK_SPARE_SYNTHESIZED=$(CHECK_SPARE_SYNTHESIZED) \
	  CHECK_SPARE_PLACED=$(CHECK_SPARE_PLACED) CHECK_SPARE_USED=$(CHECK_SPARE_USED) \
	  CHECK_PYTHON="$(CHECK_PYTHON)" FLOW_HOME=$(FLOW_HOME) $(CHECK_PNR) $(CHECK_SCRIPTS)/spares.tcl \
	  > $(CHECK_SPARES_DIR)/spares.log 2>&1; \
	grep -E '^(ok|FAIL|      |spare area|SPARE)' $(CHECK_SPARES_DIR)/spares.log; \
	grep -q '^SPARES PASS' $(CHECK_SPARES_DIR)/spares.log \
	  || { grep -q '^SPARES FAIL' $(CHECK_SPARES_DIR)/spares.log || tail -n 5 $(CHECK_SPARES_DIR)/spares.log; exit 1; }

# one module deleted, one input on another module's tie net, one output connected, one gate free of
# dont_touch, one module short of a kind beside a cell named off the convention, one flop behind a
# clock gate and one flop stitched into a chain, all in modules that no ECO uses; with spares in
# use, the record short of one of them and listing one that is not in use
CHECK_SPARE_DAMAGED_RECORD = $(if $(CHECK_SPARE_USED),$(CHECK_SPARES_DIR)/fault/spares_used.txt)

check-spares-fault:
	@mkdir -p $(CHECK_SPARES_DIR)/fault
	@CHECK_SPARE_DB=$(CHECK_SPARE_DB) CHECK_DAMAGED_DB=$(CHECK_SPARES_DIR)/fault/damaged.odb FLOW_HOME=$(FLOW_HOME) \
	  CHECK_SPARE_USED=$(CHECK_SPARE_USED) CHECK_DAMAGED_RECORD=$(CHECK_SPARE_DAMAGED_RECORD) \
	  $(CHECK_PNR) $(CHECK_SCRIPTS)/spares_damage.tcl > $(CHECK_SPARES_DIR)/fault/damage.log 2>&1 \
	  || { tail -n 5 $(CHECK_SPARES_DIR)/fault/damage.log; exit 1; }
	@grep '^spares damage:' $(CHECK_SPARES_DIR)/fault/damage.log
	@$(CHECK_MAKE) check-spares CHECK_BUILD=$(CHECK_SPARES_DIR)/fault CHECK_SPARE_USED=$(CHECK_SPARE_DAMAGED_RECORD) \
	  CHECK_SPARE_DB=$(CHECK_SPARES_DIR)/fault/damaged.odb > $(CHECK_SPARES_DIR)/fault/check.log 2>&1; \
	grep -E '^FAIL|^SPARES' $(CHECK_SPARES_DIR)/fault/check.log | cut -c 1-200
	@log=$(CHECK_SPARES_DIR)/fault/spares/spares.log; \
	[ $$(grep -c '^spares damage:' $(CHECK_SPARES_DIR)/fault/damage.log) = $(if $(CHECK_SPARE_USED),10,8) ] \
	  || { echo "not every damage was made, see $(CHECK_SPARES_DIR)/fault/damage.log"; exit 1; }; \
	while IFS= read -r line; do \
	  item=$${line#spares damage: }; item=$${item%%: *}; entry=$${line#spares damage: $$item: }; \
	  case $$item in \
	    distance) found=$$(grep -E "^FAIL  distance [a-z]+: .* worst $${entry%% um*} um" $$log) ;; \
	    chain) net=$${entry#at net }; found=$$(grep -E "^FAIL  chain [0-9]+: .* at net $${net%%,*} " $$log) ;; \
	    *) found=$$(grep -F "  $$item: $$entry" $$log) ;; \
	  esac; \
	  [ -n "$$found" ] && grep -q "^FAIL  $$item" $$log \
	    || { echo "spares check missed the damage: $$item: $$entry"; exit 1; }; \
	done < <(grep '^spares damage:' $(CHECK_SPARES_DIR)/fault/damage.log); \
	grep -q '^SPARES FAIL' $$log || { echo "spares check passed a damaged database"; exit 1; }
	@echo "spares check caught every damage, each at the damaged cell"

# setup slack at SS of the control endpoints by unit, a report that fails only on a missing or unreadable table
CHECK_SLACK_TABLE ?= $(CHECK_SIGNOFF_DIR)/timing/func/SS/sta.tsv
CHECK_SLACK_DIR = $(CHECK_BUILD)/control_slack

check-control-slack:
	@mkdir -p $(CHECK_SLACK_DIR)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/control_slack.py $(CHECK_SLACK_TABLE) --units flow/spare_grid.tcl \
	  $(if $(CHECK_SPARE_USED),--used $(CHECK_SPARE_USED)) > $(CHECK_SLACK_DIR)/control_slack.log 2>&1; \
	status=$$?; cat $(CHECK_SLACK_DIR)/control_slack.log; exit $$status

# a table with one setup row cut short, and no table
check-control-slack-fault:
	@test -f $(CHECK_SLACK_TABLE) || { echo "FAIL  missing input: $(CHECK_SLACK_TABLE)"; exit 1; }
	@mkdir -p $(CHECK_SLACK_DIR)/fault
	@awk -F '\t' -v OFS='\t' '!cut && $$1 == "slack" && $$2 == "max" && $$3 == "setup" { NF = 5; cut = 1 } { print }' \
	  $(CHECK_SLACK_TABLE) > $(CHECK_SLACK_DIR)/fault/sta.tsv
	@for table in $(CHECK_SLACK_DIR)/fault/sta.tsv $(CHECK_SLACK_DIR)/fault/missing.tsv; do \
	  $(CHECK_MAKE) check-control-slack CHECK_BUILD=$(CHECK_SLACK_DIR)/fault CHECK_SLACK_TABLE=$$table \
	    > $(CHECK_SLACK_DIR)/fault/check.log 2>&1; \
	  grep -E '^FAIL' $(CHECK_SLACK_DIR)/fault/check.log; \
	  grep -qE '^FAIL  (missing input|.*setup rows not read)' $(CHECK_SLACK_DIR)/fault/check.log \
	    && grep -q '^CONTROL SLACK FAIL' $(CHECK_SLACK_DIR)/fault/check.log \
	    || { echo "control slack report passed $$table"; exit 1; }; \
	done
	@echo "control slack report failed on the cut table and on the missing one"

# hand-off SDC: plain SDC that times as the constraints do, at SS and FF, and every endpoint that sign-off times
CHECK_HANDOFF_DIR ?= $(if $(HANDOFF_DIR),$(HANDOFF_DIR),build/avocet_pims/handoff)
CHECK_HANDOFF_FUNC_SDC ?= $(CHECK_HANDOFF_DIR)/avocet_pims_func.sdc
CHECK_HANDOFF_SHIFT_SDC ?= $(CHECK_HANDOFF_DIR)/avocet_pims_shift.sdc
CHECK_HANDOFF_MODES ?= func shift
CHECK_HANDOFF_SDC_DIR = $(CHECK_BUILD)/handoff_sdc
CHECK_STA = sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

CHECK_SIGNOFF_DIR ?= build/signoff/$(LEVEL_NAME)

# The kit's SEQ Liberty with the condition taken off the clock gates' CLK to
# GCLK fall arc, as the integration notes give it and sign-off reads it. Each
# file must lose exactly one line for each clock gate.
CHECK_CELL_LIBERTY_DIR = $(CHECK_BUILD)/liberty
CHECK_CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
  $(CHECK_CELL_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

ifneq ($(CHECK_CELL_LIBERTY_DIR),)
$(CHECK_CELL_LIBERTY_DIR)/%.lib: $(CHECK_KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.new
	@gates=$$(grep -c '^ *cell (ICG' $<); removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.new) )); \
	[ $$gates -gt 0 ] && [ $$removed = $$gates ] \
	  || { echo "FAIL  $<: $$removed conditions taken off for $$gates clock gates"; rm -f $@.new; exit 1; }
	@mv $@.new $@
endif

# CHECK_CELL_LIBERTY_DIR= reads the kit's own files
check-handoff-sdc: $(if $(CHECK_CELL_LIBERTY_DIR),$(CHECK_CELL_LIBERTY))
	@mkdir -p $(CHECK_HANDOFF_SDC_DIR)
	@CHECK_WORK=$(CHECK_HANDOFF_SDC_DIR) CHECK_HANDOFF_DIR=$(CHECK_HANDOFF_DIR) CHECK_MODES="$(CHECK_HANDOFF_MODES)" \
	  CHECK_FUNC_SDC="$(CHECK_FUNC_SDC)" CHECK_SHIFT_SDC="$(CHECK_SHIFT_SDC)" \
	  CHECK_HANDOFF_FUNC_SDC=$(CHECK_HANDOFF_FUNC_SDC) CHECK_HANDOFF_SHIFT_SDC=$(CHECK_HANDOFF_SHIFT_SDC) \
	  CHECK_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) CHECK_CELL_LIBERTY_DIR=$(CHECK_CELL_LIBERTY_DIR) \
	  CHECK_STA="$(CHECK_STA)" FLOW_HOME=$(FLOW_HOME) \
	  tclsh $(CHECK_SCRIPTS)/handoff_sdc.tcl > $(CHECK_HANDOFF_SDC_DIR)/handoff_sdc.log 2>&1; \
	grep -E '^(ok|FAIL|      )|^HANDOFF SDC' $(CHECK_HANDOFF_SDC_DIR)/handoff_sdc.log; \
	grep -q '^HANDOFF SDC PASS' $(CHECK_HANDOFF_SDC_DIR)/handoff_sdc.log \
	  || { grep -q '^HANDOFF SDC FAIL' $(CHECK_HANDOFF_SDC_DIR)/handoff_sdc.log \
	    || tail -n 5 $(CHECK_HANDOFF_SDC_DIR)/handoff_sdc.log; exit 1; }

# The functional file with the reference pin taken off both budgets of the first DFI input. The
# timer keeps one reference pin for a port's -min and -max delays, so both lines must lose it.
check-handoff-sdc-fault:
	@test -f $(CHECK_HANDOFF_FUNC_SDC) || { echo "FAIL  missing input: $(CHECK_HANDOFF_FUNC_SDC)"; exit 1; }
	@mkdir -p $(CHECK_HANDOFF_SDC_DIR)/fault
	@awk '/^set_input_delay .*-reference_pin .*get_ports \{dfi/ { port = port ? port : $$NF } \
	  /^set_input_delay / && port && $$NF == port { sub(/ -reference_pin \[get_pins \{[^}]*\}\]/, "") } { print }' \
	  $(CHECK_HANDOFF_FUNC_SDC) > $(CHECK_HANDOFF_SDC_DIR)/fault/avocet_pims_func.sdc
	@cmp -s $(CHECK_HANDOFF_FUNC_SDC) $(CHECK_HANDOFF_SDC_DIR)/fault/avocet_pims_func.sdc \
	  && { echo "no reference pin to take off in $(CHECK_HANDOFF_FUNC_SDC)"; exit 1; } || true
	@$(CHECK_MAKE) check-handoff-sdc CHECK_BUILD=$(CHECK_HANDOFF_SDC_DIR)/fault CHECK_HANDOFF_MODES=func \
	  CHECK_HANDOFF_FUNC_SDC=$(CHECK_HANDOFF_SDC_DIR)/fault/avocet_pims_func.sdc \
	  > $(CHECK_HANDOFF_SDC_DIR)/fault/check.log 2>&1; \
	grep -E '^FAIL' $(CHECK_HANDOFF_SDC_DIR)/fault/check.log; \
	grep -q '^FAIL  func SS hold ck_core' $(CHECK_HANDOFF_SDC_DIR)/fault/check.log \
	  && grep -q '^FAIL  func SS: .* [1-9][0-9]* missing' $(CHECK_HANDOFF_SDC_DIR)/fault/check.log \
	  && grep -q '^HANDOFF SDC FAIL' $(CHECK_HANDOFF_SDC_DIR)/fault/check.log \
	  || { echo "hand-off SDC check missed the reference pin taken off"; exit 1; }
	@echo "hand-off SDC check caught the reference pin taken off"
	@mkdir -p $(CHECK_HANDOFF_SDC_DIR)/kit
	@$(CHECK_MAKE) check-handoff-sdc CHECK_BUILD=$(CHECK_HANDOFF_SDC_DIR)/kit CHECK_HANDOFF_MODES=shift \
	  CHECK_CELL_LIBERTY_DIR= > $(CHECK_HANDOFF_SDC_DIR)/kit/check.log 2>&1; \
	grep -E '^FAIL' $(CHECK_HANDOFF_SDC_DIR)/kit/check.log; \
	grep -q '^FAIL  shift SS hold: [0-9]* endpoints timed with the hand-off file' $(CHECK_HANDOFF_SDC_DIR)/kit/check.log \
	  && grep -q '^HANDOFF SDC FAIL' $(CHECK_HANDOFF_SDC_DIR)/kit/check.log \
	  || { echo "hand-off SDC check missed the endpoints that the kit's own Liberty leaves untimed"; exit 1; }
	@echo "hand-off SDC check caught the endpoints that the kit's own Liberty leaves untimed"

.PHONY: own-checks own-checks-faults check-scan-netlist check-scan-shift check-scan-shift-fault \
  check-scan-shift-damaged check-reset-xprop check-reset-xprop-netlist check-reset-xprop-fault \
  check-reset-xprop-damaged check-reset-xprop-clock-fault check-reset-xprop-clock-damaged check-hold-tt check-hold-tt-fault check-targets check-targets-fault \
  check-handoff-sdc check-handoff-sdc-fault check-spares check-spares-placed check-spares-fault check-control-slack \
  check-control-slack-fault
