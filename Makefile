SHELL := /bin/bash
DESIGN := avocet_pims
# Every layout stage, CI and sign-off run at this thread count, because the
# router's and the placer's results depend on it.
override THREADS := 8

# Five levels share these rules: release 1.0 (LEVEL base), built by the flow;
# release 1.1 (LEVEL eco1), a functional ECO on release 1.0's layout whose RTL
# and testbench are release 1.0's with the patch in eco/ applied; the
# DDR5-8000 grade (LEVEL 8000), built by the flow from release 1.1's sources
# with the changed files and the testbench patch in grade/; and the grade
# with spare cells (LEVEL spare), which takes the grade's sources, netlist
# and first global placement and adds the spare modules from there; and
# release 2.2 (LEVEL 8000eco1), a metal-only ECO on the spare level's final
# database, whose RTL and testbench are the grade's with the patch in eco/;
# and release 3.0 (LEVEL compact), release 2.2's netlist laid out afresh in a
# smaller outline, with its own floorplan, supply mesh and spare grid; and
# release 3.1 (LEVEL lowpower), release 3.0's outline with the memories'
# clocks gated, from release 2.2's sources with the patch in eco/; and release
# 4.1 (LEVEL wide), release 3.1 with the input vectors on two 256x256 macros
# and four faults mended, from release 3.1's sources with three more patches.
LEVEL ?= base
BASE_BUILD := build/$(DESIGN)
ECO_LEVEL := $(DESIGN)_eco1
ECO_PATCH := eco/$(ECO_LEVEL).patch
ECO_SRC := build/$(ECO_LEVEL)/src
GRADE_LEVEL := $(DESIGN)_8000
GRADE_TB_PATCH := grade/$(GRADE_LEVEL)_tb.patch
GRADE_SRC := build/$(GRADE_LEVEL)/src
GRADE_BUILD := build/$(GRADE_LEVEL)
SPARE_LEVEL := $(GRADE_LEVEL)_spare
SPARE_BUILD := build/$(SPARE_LEVEL)
HOLD_LEVEL := $(GRADE_LEVEL)_eco1
HOLD_PATCH := eco/$(HOLD_LEVEL).patch
HOLD_SRC := build/$(HOLD_LEVEL)/src
HOLD_BUILD := build/$(HOLD_LEVEL)
COMPACT_LEVEL := $(GRADE_LEVEL)_compact
LOWPOWER_LEVEL := $(GRADE_LEVEL)_lowpower
LOWPOWER_PATCH := eco/$(LOWPOWER_LEVEL).patch
LOWPOWER_BENCH_PATCH := eco/$(LOWPOWER_LEVEL)_bench.patch
LOWPOWER_SRC := build/$(LOWPOWER_LEVEL)/src
WIDE_LEVEL := $(GRADE_LEVEL)_wide
WIDE_PATCH := eco/$(WIDE_LEVEL).patch
WIDE_REPAIR_PATCH := eco/$(WIDE_LEVEL)_repair.patch
WIDE_BENCH_PATCH := eco/$(WIDE_LEVEL)_bench.patch
WIDE_SRC := build/$(WIDE_LEVEL)/src
ifeq ($(LEVEL),eco1)
LEVEL_NAME := $(ECO_LEVEL)
DESIGN_JSON := eco/design.json
GDS_DATE := 2026-12-25T12:59:12
SOURCE_READY := $(ECO_SRC)/patched
CHECK_BUILD = $(BUILD)/checks
CHECK_FLOORPLAN_RECORD = $(BASE_BUILD)/results/floorplan_area.txt
else ifeq ($(LEVEL),8000)
LEVEL_NAME := $(GRADE_LEVEL)
DESIGN_JSON := grade/design.json
GDS_DATE := 2026-12-25T15:22:17
SOURCE_READY := $(GRADE_SRC)/patched
CHECK_BUILD = $(BUILD)/checks
else ifeq ($(LEVEL),spare)
LEVEL_NAME := $(SPARE_LEVEL)
DESIGN_JSON := grade/design.json
GDS_DATE := 2026-12-25T21:00:00
SOURCE_READY := $(GRADE_SRC)/patched
CHECK_BUILD = $(BUILD)/checks
CHECK_FLOORPLAN_RECORD = $(GRADE_BUILD)/results/floorplan_area.txt
CHECK_SPARES = 1
# the four-state reset check runs on the final netlist, spares and scan in it
CHECK_SYNTH_NETLIST = $(BUILD)/final/$(DESIGN).v
# The closure stage brings the macro clusters back to their lead from a
# drift of 5 ps, where the releases wait for 20: the spare flops' sinks and
# the placement around the modules leave ck_scan's skew over every sink too
# close to its limit otherwise.
ECO_MACRO_DRIFT := 5
else ifeq ($(LEVEL),8000eco1)
LEVEL_NAME := $(HOLD_LEVEL)
DESIGN_JSON := eco/$(HOLD_LEVEL).json
GDS_DATE := 2026-12-26T01:41:36
SOURCE_READY := $(HOLD_SRC)/patched
CHECK_BUILD = $(BUILD)/checks
CHECK_FLOORPLAN_RECORD = $(GRADE_BUILD)/results/floorplan_area.txt
CHECK_SPARES = 1
CHECK_SYNTH_NETLIST = $(BUILD)/final/$(DESIGN).v
SPARE_RECORD = $(REPORTS_DIR)/metal_eco_spares.txt
else ifeq ($(LEVEL),compact)
LEVEL_NAME := $(COMPACT_LEVEL)
DESIGN_JSON := eco/$(HOLD_LEVEL).json
GDS_DATE := 2026-12-26T08:01:48
SOURCE_READY := $(HOLD_SRC)/patched
else ifeq ($(LEVEL),lowpower)
LEVEL_NAME := $(LOWPOWER_LEVEL)
DESIGN_JSON := eco/$(LOWPOWER_LEVEL).json
GDS_DATE := 2026-12-26T13:47:37
SOURCE_READY := $(LOWPOWER_SRC)/patched
else ifeq ($(LEVEL),wide)
LEVEL_NAME := $(WIDE_LEVEL)
DESIGN_JSON := eco/$(WIDE_LEVEL).json
GDS_DATE := 2026-12-27T08:39:56
SOURCE_READY := $(WIDE_SRC)/patched
else ifeq ($(LEVEL),base)
LEVEL_NAME := $(DESIGN)
DESIGN_JSON := design.json
GDS_DATE := 2026-12-25T12:36:04
SOURCE_READY :=
else
$(error LEVEL is base, eco1, 8000, spare, 8000eco1, compact, lowpower or wide)
endif

# the compact outline, shared by releases 3.0, 3.1 and 4.0
ifneq ($(filter compact lowpower wide,$(LEVEL)),)
CHECK_BUILD = $(BUILD)/checks
CHECK_SPARES = 1
CHECK_SYNTH_NETLIST = $(BUILD)/final/$(DESIGN).v
ECO_MACRO_DRIFT := 5
FLOORPLAN_SCRIPT := flow/floorplan_compact.tcl
PLACE_SCRIPT := flow/place_compact.tcl
# its spare regions, which every script that reads the grid takes from here
export SPARE_GRID := $(if $(filter wide,$(LEVEL)),flow/spare_grid_wide.tcl,flow/spare_grid_compact.tcl)
# No level of this outline is without spares, so the spare check holds the
# chains to the synthesized flops and the planned chains.
CHECK_SPARE_REFERENCE :=
# outer strap pairs of the upper mesh this far from every core edge
MESH_EDGE := 3.4
endif

# Release 3.1 buffers the scan links under 11 ps of hold at FF in the
# closing stage: release 2.2's 9.6 ps and an allowance of 1.4 ps for the
# closing routes and the final extraction, which the stage does not see.
# Its own targets check reads the slew at every pin of its trees at each
# corner and mode against the macros' clock-pin limit, 227 ps, the tightest
# on any tree pin (the cells' is 320 ps).
# The closing stage repairs setup to 60 ps, release 3.0's figure, where the
# releases leave it to the routing stage's sizing (run p3), and the tree
# step holds the scan enable tree as built (run p4).
ifneq ($(filter lowpower wide,$(LEVEL)),)
SCAN_HOLD_FLOOR := 11
ECO_SETUP_MARGIN := 60
CHECK_MEMORY_GATES = 1
CHECK_CLOCK_SLEW_LIMIT := 227
endif
ifeq ($(LEVEL),lowpower)
SCAN_ENABLE_HELD := 1
endif

# Release 4.0 groups the scan enable tree's levels by place, so that repair
# treats its nets as any other, and reads the wide vector macros.
# Its placement spreads cells where the global route would crowd them, and
# its spare flops more than 40 um from every leaf of their clock get a
# branch of their own.
ifeq ($(LEVEL),wide)
SCAN_ENABLE_BY_PLACE := 1
PLACE_ROUTABILITY := 1
SPARE_BRANCH_REACH := 40
export MACRO_MASTERS := fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
else
MACRO_MASTERS :=
unexport MACRO_MASTERS
endif

# release 3.0's floorplan limits: its die goal, a start of 65% within half a
# point, and the placed ceiling derived again for that start
# The final ceiling adds the releases' growth from the floorplan to the final
# layout with spares, 5.4 points or about 1,590 um2 of cells, to the top of
# the start window. On this core that area is 6.2 points, so the ceiling is
# 65.5% + 6.2 = 71.7%.
ifneq ($(filter compact lowpower wide,$(LEVEL)),)
CHECK_DIE_MAX_UM2 := 26300
CHECK_START := 0.65
CHECK_START_TOLERANCE := 0.005
CHECK_PLACED_MAX := 0.73
CHECK_FINAL_MAX := 0.717
endif

BUILD := build/$(LEVEL_NAME)
SIGNOFF_CONFIG := signoff/$(LEVEL_NAME).toml

# Each mode's constraints are a list of files, read in order in one session.
# The grade's own file sets its periods ahead of the shared constraints, and
# the releases, which have none, keep the periods written in them.
ifneq ($(filter 8000 spare 8000eco1 compact lowpower wide,$(LEVEL)),)
LEVEL_SDC := constraints/$(GRADE_LEVEL).sdc
else
LEVEL_SDC :=
endif
FUNC_SDC := $(strip $(LEVEL_SDC) constraints/func.sdc)
SHIFT_SDC := $(strip $(LEVEL_SDC) constraints/shift.sdc)

# the variables that sign-off gives each mode's constraints, as a Tcl dict by mode
MODE_VARS := $(shell python3 -c 'import tomllib; modes = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("mode", []); \
  print(" ".join("%s {%s}" % (mode["name"], " ".join("%s %s" % item for item in mode.get("vars", {}).items())) \
  for mode in modes))')
SDC_HELPER := /opt/signoff/sdc.tcl

# the level with spare cells has the grade's netlist, release 3.0 that of release 2.2
SYNTH_DIR := $(if $(filter spare,$(LEVEL)),$(GRADE_BUILD),$(if $(filter compact,$(LEVEL)),$(HOLD_BUILD),$(BUILD)))/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RESULTS_DIR := $(BUILD)/results
REPORTS_DIR := $(BUILD)/reports
LOG_DIR := $(BUILD)/logs
SWAP_ODB := $(RESULTS_DIR)/2_scan_swap.odb
PDN_ODB := $(RESULTS_DIR)/3_pdn.odb
PLACE_ODB := $(RESULTS_DIR)/4_place.odb
PLACE_DEF := $(RESULTS_DIR)/4_place.def
PLACE_NETLIST := $(RESULTS_DIR)/4_place.v
EQUIVALENCE_DIR := $(BUILD)/equivalence
CTS_ODB := $(RESULTS_DIR)/4_cts.odb
ROUTE_ODB := $(RESULTS_DIR)/5_route.odb
FINISH_ODB := $(RESULTS_DIR)/6_final.odb
CLOSURE_ODB := $(RESULTS_DIR)/7_eco.odb
ifeq ($(LEVEL),eco1)
ECO_ODB := $(RESULTS_DIR)/eco_final.odb
else ifneq ($(filter spare compact lowpower wide,$(LEVEL)),)
ECO_ODB := $(RESULTS_DIR)/8_margin.odb
else ifeq ($(LEVEL),8000eco1)
ECO_ODB := $(RESULTS_DIR)/9_eco.odb
else
ECO_ODB := $(CLOSURE_ODB)
endif
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,func shift,$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN).v \
  $(HANDOFF_DIR)/$(DESIGN)_lvs.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/clock_insertion.txt
# the levels with spare cells hand off their list too
ifneq ($(filter spare 8000eco1 compact lowpower wide,$(LEVEL)),)
HANDOFF_VIEWS += $(HANDOFF_DIR)/spare_cells.txt
endif
RUN_NAME ?= local

# release 1.0's database, the start of the ECO
ECO_BASE_ODB := $(BASE_BUILD)/results/7_eco.odb
ECO_BASE_DEF := $(BASE_BUILD)/final/$(DESIGN).def
ECO_BASE_NETLIST := $(BASE_BUILD)/final/$(DESIGN).v
ECO_SCRIPTS := flow/eco_derive.py flow/eco_patch.tcl flow/eco_repair.tcl flow/handoff_spef.tcl flow/platform.tcl \
  flow/session.tcl
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_,SEQ_$(vt)_TT_nldm_220123.lib \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) $(addprefix $(KIT_DIR)/lib/NLDM/,$(addsuffix .lib,$(KIT_MACROS)))

# a field of design.json by its keys, one list item a line
DESIGN_FIELD = python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)")); \
  [value := value[int(key) if key.isdigit() else key] for key in sys.argv[1:]]; \
  print("\n".join(map(str, value)) if isinstance(value, list) else value)'
RTL_FILES := $(shell $(DESIGN_FIELD) files 2>/dev/null)
RTL_INCLUDES := $(shell $(DESIGN_FIELD) inc 2>/dev/null)
BENCH_TOP := $(shell $(DESIGN_FIELD) bench top 2>/dev/null)
BENCH_FILES := $(shell $(DESIGN_FIELD) bench files 2>/dev/null)
BENCH_INCLUDES := $(shell $(DESIGN_FIELD) bench inc 2>/dev/null)
CORE_PERIOD_NS := $(shell $(DESIGN_FIELD) clocks 0 period_ns 2>/dev/null)
MACRO_MODELS := $(wildcard models/*.v)

# A stage runs again only when the content of its inputs or its settings change: the stamp is
# rewritten, and so made newer than the stage's results, only when its hashes differ.
# The work file has the shell's process number in its name, since make calls
# that build one level's stages side by side all judge its stamps.
define content_stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; ( sha256sum $(1) && echo '$(2)' ) > $$new && \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: gds-checksum all synth floorplan pdn place cts route finish eco gds views handoff handoff-level bench early equivalence ci signoff \
  signoff-level picture floorplan-picture clean FORCE
FORCE:

all: place

include tools/tools.mk
include tools/checks.mk
include tools/sim.mk
include signoff/scripts/checks.mk
include signoff/scripts/traces.mk
include signoff/scripts/dropin.mk
include runs/runs.mk
-include model/model.mk
-include formal/formal.mk

# release 4.1's drop-in comparison and its trace comparison with release 3.1, each seen to fail
ifeq ($(LEVEL),wide)
CHECK_FAULT_TARGETS += dropin-check-fault trace-compare-wide-fault
endif

synth: $(SYNTH_NETLIST)
floorplan: $(SWAP_ODB)
pdn: $(PDN_ODB)
place: $(PLACE_DEF)
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
finish: $(FINISH_ODB)
eco: $(ECO_ODB)
gds: $(FINAL_GDS)
views: $(HANDOFF_LEF) $(HANDOFF_LIBS)
# the views of one level in its own folder, and those of every release:
# build/avocet_pims/handoff (1.0), build/avocet_pims_eco1/handoff (1.1),
# build/avocet_pims_8000/handoff (the DDR5-8000 grade),
# build/avocet_pims_8000_spare/handoff (the grade with spare cells),
# build/avocet_pims_8000_eco1/handoff (release 2.2) and
# build/avocet_pims_8000_compact/handoff (release 3.0) and
# build/avocet_pims_8000_lowpower/handoff (release 3.1) and
# build/avocet_pims_8000_wide/handoff (release 4.1)
handoff-level: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/MANIFEST.txt
handoff:
	$(MAKE) --no-print-directory LEVEL=base handoff-level
	$(MAKE) --no-print-directory LEVEL=eco1 handoff-level
	$(MAKE) --no-print-directory LEVEL=8000 handoff-level
	$(MAKE) --no-print-directory LEVEL=spare handoff-level
	$(MAKE) --no-print-directory LEVEL=8000eco1 handoff-level
	$(MAKE) --no-print-directory LEVEL=compact handoff-level
	$(MAKE) --no-print-directory LEVEL=lowpower handoff-level
	$(MAKE) --no-print-directory LEVEL=wide handoff-level
equivalence: $(EQUIVALENCE_DIR)/pass

BENCH_JOBS ?= $(THREADS)

bench: $(SOURCE_READY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench-$(LEVEL) \
	  -j $(BENCH_JOBS)

# The spare flops of release 2.1 and release 3.0 keep their clock pins open
# until the tree step, so each level's early check reads its own database
# after that step.
# Release 2.2 places nothing of its own: its cells stand where release 2.1
# placed them, so its early check reads release 2.1's database after the
# tree step. Its synthesized netlist fails the check: no scan port reaches a
# cell before the flops are swapped and stitched (scan_in drives nothing and
# scan_out is tied low), so the functional false paths from scan_in and to
# scan_out match no path, which sign-off excuses only while scan pins are open.
EARLY_DEF := $(if $(filter spare compact lowpower wide,$(LEVEL)),$(RESULTS_DIR)/4_cts.def,$(if $(filter 8000eco1,$(LEVEL)),$(SPARE_BUILD)/results/4_cts.def,$(PLACE_DEF)))
EARLY_DATABASE := $(if $(filter spare compact lowpower wide,$(LEVEL)),$(CTS_ODB),$(if $(filter 8000eco1,$(LEVEL)),$(SPARE_BUILD)/results/4_cts.def,$(PLACE_DEF)))

early: $(EARLY_DATABASE)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out build/signoff-early-$(LEVEL) -j $(THREADS)

# act_window_pct on the sustained run, once a seed, in one table. A run that
# fails or prints no figure fails the target and leaves no table.
SEEDS ?= 1
SUSTAINED_CYCLES ?= 75000
SUSTAINED_DIR = $(BUILD)/sustained
SUSTAINED_TABLE = $(REPORTS_DIR)/act_window_sustained.tsv

act-window-sustained: $(SOURCE_READY)
	mkdir -p $(SUSTAINED_DIR) $(REPORTS_DIR)
	rm -f $(SUSTAINED_TABLE)
	printf 'seed\twindows\tACTab\tREFab\tcapacity\tact_window_pct\tgross_pct\n' > $(SUSTAINED_DIR)/table.tsv
	failed=""; \
	for seed in $(SEEDS); do \
	  log=$(SUSTAINED_DIR)/seed$$seed.log; \
	  $(BENCH_RUN) +test=sustained +seed=$$seed +cycles=$(SUSTAINED_CYCLES) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  row=$$(awk -v seed=$$seed '/^workload: [0-9]+ ACTab in/ { acts = $$2; windows = $$5 " " $$7; refs = $$10 } \
	    /^workload: the ideal issuer holds/ { capacity = $$6 } /^FIGURE act_window_pct / { pct = $$3 } \
	    /^FIGURE act_window_gross_pct / { gross = $$3 } \
	    END { if (acts == "" || capacity == "" || pct == "" || gross == "") exit 1; \
	      printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\n", seed, windows, acts, refs, capacity, pct, gross }' $$log); \
	  if [ $$? != 0 ]; then \
	    echo "FAIL  seed $$seed: no act_window figure in $$log"; failed="$$failed $$seed"; \
	  elif [ $$status != 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    echo "FAIL  seed $$seed (exit $$status, log $$log)"; grep -m 4 -A 1 '^ERROR' $$log; failed="$$failed $$seed"; \
	  else \
	    echo "$$row" >> $(SUSTAINED_DIR)/table.tsv; \
	  fi; \
	done; \
	column -t -s "$$(printf '\t')" $(SUSTAINED_DIR)/table.tsv; \
	if [ -n "$$failed" ]; then echo "ACT WINDOW SUSTAINED FAIL:$$failed"; exit 1; fi
	mv $(SUSTAINED_DIR)/table.tsv $(SUSTAINED_TABLE)

.PHONY: act-window-sustained

# CTRL.enable back to 1 (interface specification, Issue rules and Where
# requests meet): the testbench run enable_resume, which the enable patch adds
# to a copy of release 4.1's sources, outside the sign-off bench list. It
# checks W + 7 for a job stopped between tiles and for a job waiting after a
# ck_core reset, and writes of 1 aimed at the seven cycles up to a stopped
# tile's PREab. enable-resume-fault gives the sequencers' enable one more flop
# and passes only when the run fails on the W + 7 check.
ENABLE_PATCH := eco/$(WIDE_LEVEL)_enable.patch
ENABLE_SRC = $(BUILD)/enable_resume
ENABLE_SEED ?= 1
ENABLE_FAULT ?= 0
ENABLE_PLUSARGS ?=

enable-resume: $(SOURCE_READY)
	$(if $(filter wide,$(LEVEL)),,$(error enable-resume runs on release 4.1 only: make LEVEL=wide enable-resume))
	rm -rf $(ENABLE_SRC)
	mkdir -p $(ENABLE_SRC)
	cp -r $(WIDE_SRC)/rtl $(WIDE_SRC)/tb $(ENABLE_SRC)/
	patch -s -p1 -d $(ENABLE_SRC) < $(ENABLE_PATCH)
ifeq ($(ENABLE_FAULT),1)
	sed -i -e '/assign fetch = (state == RUN)/{s/run_enable);$$/run_enable_late);/;s/^/  logic run_enable_late;\n  always_ff @(posedge clk) run_enable_late <= run_enable;\n/}' \
	  $(ENABLE_SRC)/rtl/pims_seq.sv
	grep -q 'run_enable_late);' $(ENABLE_SRC)/rtl/pims_seq.sv
endif
	$(subst $(WIDE_SRC)/,$(ENABLE_SRC)/,$(BENCH_RUN)) +test=enable_resume +seed=$(ENABLE_SEED) \
	  +period_ns=$(CORE_PERIOD_NS) $(ENABLE_PLUSARGS) > $(ENABLE_SRC)/run.log 2>&1; \
	status=$$?; \
	grep '^enable: ' $(ENABLE_SRC)/run.log | grep -v '^enable: aimed write'; \
	if [ $$status != 0 ] || [ "$$(tail -n 1 $(ENABLE_SRC)/run.log)" != "BENCH PASS" ]; then \
	  grep -m 4 '^ERROR' $(ENABLE_SRC)/run.log; echo "ENABLE RESUME FAIL (exit $$status, log $(ENABLE_SRC)/run.log)"; exit 1; \
	fi; \
	echo "ENABLE RESUME PASS"

enable-resume-fault:
	mkdir -p $(BUILD)
	! $(MAKE) --no-print-directory LEVEL=wide enable-resume ENABLE_FAULT=1 ENABLE_SRC=$(BUILD)/enable_resume_fault \
	  > $(BUILD)/enable_resume_fault.txt 2>&1
	grep -m 2 'expected W + 7' $(BUILD)/enable_resume_fault.txt
	echo "ENABLE RESUME FAULT CAUGHT (log $(BUILD)/enable_resume_fault/run.log)"

.PHONY: enable-resume enable-resume-fault

# The benches of every level run beside the layout steps of the levels that
# the flow places, four jobs each. Release 2.2's ECO stage needs release
# 2.1's routed database, so only its bench runs here, and its layout is
# built and signed off by make signoff. The level with spare cells has the
# grade's bench, and its spare step starts from the grade's first global
# placement, so it follows the grade's layout job. Releases 3.0, 3.1 and 4.0 are laid
# out in jobs of their own.
# The patched source copies come first, since the grade's copy serves its
# bench and its layout, which run side by side.
ci:
	$(MAKE) --no-print-directory LEVEL=eco1 $(ECO_SRC)/patched
	$(MAKE) --no-print-directory LEVEL=8000 $(GRADE_SRC)/patched
	$(MAKE) --no-print-directory LEVEL=8000eco1 $(HOLD_SRC)/patched
	$(MAKE) --no-print-directory LEVEL=lowpower $(LOWPOWER_SRC)/patched
	$(MAKE) --no-print-directory LEVEL=wide $(WIDE_SRC)/patched
	$(MAKE) --no-print-directory -j 11 --output-sync=target ci-bench-base ci-bench-eco1 ci-bench-8000 \
	  ci-bench-8000eco1 ci-bench-lowpower ci-bench-wide ci-layout-base ci-layout-8000-spare ci-layout-compact \
	  ci-layout-lowpower ci-layout-wide ci-enable-resume

# Release 3.0's bench, coverage and mutants are release 2.2's, which
# ci-bench-8000eco1 runs; its own configuration is checked beside its layout.
# Release 3.1's RTL and bench additions are its own, so its bench runs too.
ci-design-compact:
	signoff run signoff/$(COMPACT_LEVEL).toml --only lock,design --out build/signoff-design-compact -j 2

ci-bench-%:
	$(MAKE) --no-print-directory LEVEL=$* bench BENCH_JOBS=4

ci-enable-resume:
	$(MAKE) --no-print-directory LEVEL=wide enable-resume enable-resume-fault


ci-layout-%:
	$(MAKE) --no-print-directory LEVEL=$* place equivalence early floorplan-check

ci-layout-compact: ci-design-compact
	$(MAKE) --no-print-directory LEVEL=compact place equivalence early floorplan-check

# Release 3.1 has a synthesis of its own, and its early check reads its
# database after the tree step, as release 3.0's does.
ci-layout-lowpower:
	$(MAKE) --no-print-directory LEVEL=lowpower place equivalence early floorplan-check

# Release 4.0 is synthesized from its own copy as release 3.1 is.
ci-layout-wide:
	$(MAKE) --no-print-directory LEVEL=wide place equivalence early floorplan-check

ci-layout-8000-spare: ci-layout-8000
	$(MAKE) --no-print-directory LEVEL=spare place equivalence check-spares-placed cts
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-early-spare ci-early-8000eco1

ci-early-spare:
	$(MAKE) --no-print-directory LEVEL=spare early floorplan-check

ci-early-8000eco1:
	$(MAKE) --no-print-directory LEVEL=8000eco1 early

# the patched copy of the RTL and testbench of release 1.1
$(ECO_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCH),)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# the grade's copy: release 1.1's sources, the grade's changed RTL files over
# them, and the testbench patch
$(GRADE_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv grade/rtl/*.sv)) $(ECO_PATCH) $(GRADE_TB_PATCH),)

$(GRADE_SRC)/patched: $(GRADE_SRC)/inputs.stamp
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r rtl tb $(GRADE_SRC)/
	patch -s -p1 -d $(GRADE_SRC) < $(ECO_PATCH)
	cp grade/rtl/*.sv $(GRADE_SRC)/rtl/
	patch -s -p1 -d $(GRADE_SRC) < $(GRADE_TB_PATCH)
	touch $@

# release 2.2's copy: the grade's sources with the hold bits' patch, then the
# testbench patch that changes no RTL, so that release 2.2's netlist stays as built
HOLD_BENCH_PATCH := eco/$(GRADE_LEVEL)_bench.patch

$(HOLD_SRC)/inputs.stamp: $(GRADE_SRC)/patched FORCE
	$(call content_stamp,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv $(GRADE_SRC)/tb/*.sv)) $(HOLD_PATCH) $(HOLD_BENCH_PATCH),)

$(HOLD_SRC)/patched: $(HOLD_SRC)/inputs.stamp
	rm -rf $(HOLD_SRC)/rtl $(HOLD_SRC)/tb
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(HOLD_SRC)/
	patch -s -p1 -d $(HOLD_SRC) < $(HOLD_PATCH)
	patch -s -p1 -d $(HOLD_SRC) < $(HOLD_BENCH_PATCH)
	touch $@

# release 3.1's copy: release 2.2's sources with the memory clock gates, and
# the testbench additions that read them
$(LOWPOWER_SRC)/inputs.stamp: $(HOLD_SRC)/patched FORCE
	$(call content_stamp,$(sort $(wildcard $(HOLD_SRC)/rtl/*.sv $(HOLD_SRC)/tb/*.sv)) $(LOWPOWER_PATCH) $(LOWPOWER_BENCH_PATCH),)

$(LOWPOWER_SRC)/patched: $(LOWPOWER_SRC)/inputs.stamp
	rm -rf $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/tb
	cp -r $(HOLD_SRC)/rtl $(HOLD_SRC)/tb $(LOWPOWER_SRC)/
	patch -s -p1 -d $(LOWPOWER_SRC) < $(LOWPOWER_PATCH)
	patch -s -p1 -d $(LOWPOWER_SRC) < $(LOWPOWER_BENCH_PATCH)
	touch $@

# release 4.1's copy: release 3.1's sources with the wide vector memories, the
# repair of the command words, the ring framing and the collector's update
# wait, and the testbench patch with their tests
$(WIDE_SRC)/inputs.stamp: $(LOWPOWER_SRC)/patched FORCE
	$(call content_stamp,$(sort $(wildcard $(LOWPOWER_SRC)/rtl/*.sv $(LOWPOWER_SRC)/tb/*.sv)) $(WIDE_PATCH) \
	  $(WIDE_REPAIR_PATCH) $(WIDE_BENCH_PATCH),)

$(WIDE_SRC)/patched: $(WIDE_SRC)/inputs.stamp
	rm -rf $(WIDE_SRC)/rtl $(WIDE_SRC)/tb
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/tb $(WIDE_SRC)/
	patch -s -p1 -d $(WIDE_SRC) < $(WIDE_PATCH)
	patch -s -p1 -d $(WIDE_SRC) < $(WIDE_REPAIR_PATCH)
	patch -s -p1 -d $(WIDE_SRC) < $(WIDE_BENCH_PATCH)
	touch $@

# the kit's layers and cells; the macros have no layout of their own and stay empty
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_MACROS = $(if $(MACRO_MASTERS),$(MACRO_MASTERS),fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64)

# The GDS carries its level's fixed date in place of the build time, so that a
# rebuild gives the release's checksum. Releases 1.0 and 1.1 keep the dates of
# run r11's GDS, the grade has the date of the commit that added it,
# release 2.2 that of the commit that added its ECO stage, and release 3.0
# that of the commit that added its level.
$(FINAL_DIR)/gds.stamp: FORCE
	$(call content_stamp,flow/gds.py,$(GDS_DATE))

$(FINAL_GDS): $(ECO_ODB) $(FINAL_DIR)/gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --out $@ --date $(GDS_DATE) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(addprefix $(KIT_DIR)/lef/,$(addsuffix .lef,$(KIT_MACROS))) \
	  --gds $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --empty $(KIT_MACROS) > $(LOG_DIR)/gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/gds.log; exit 1; }

# The GDS checksum that sign-off holds against the one committed for a
# released level. gds-checksum writes it from whatever GDS stands, so that a
# damaged GDS can be checked too.
GDS_CHECKSUM := $(FINAL_GDS).sha256

$(GDS_CHECKSUM): $(FINAL_GDS)
	cd $(FINAL_DIR) && sha256sum $(notdir $(FINAL_GDS)) > $(notdir $@)

gds-checksum:
	cd $(FINAL_DIR) && sha256sum $(notdir $(FINAL_GDS)) > $(notdir $(GDS_CHECKSUM))

# hand-off views, every one from the final database
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(RESULTS_DIR) FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
  SDC="$(FUNC_SDC)" SHIFT_SDC="$(SHIFT_SDC)" THREADS=$(THREADS)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(ECO_ODB)
	mkdir -p $(@D)
	cp $(FINAL_DIR)/$(DESIGN).v $@

# Parasitics come from the final DEF, extracted as sign-off extracts them.
# ASAP7 has one set of rules, so the three corners share one extraction.
$(HANDOFF_DIR)/$(DESIGN)_ss.spef: $(ECO_ODB) flow/platform.tcl flow/handoff_spef.tcl
	mkdir -p $(@D) $(LOG_DIR)
	$(HANDOFF_ENV) FINAL_DEF=$(FINAL_DEF) HANDOFF_SPEF=$@ openroad -exit -no_init -no_splash \
	  -threads $(THREADS) -log $(LOG_DIR)/9_handoff_spef.log flow/handoff_spef.tcl

$(HANDOFF_DIR)/$(DESIGN)_tt.spef $(HANDOFF_DIR)/$(DESIGN)_ff.spef: $(HANDOFF_DIR)/$(DESIGN)_ss.spef
	cp $< $@

$(HANDOFF_DIR)/clock_insertion.txt: $(foreach corner,$(HANDOFF_CORNERS),$(RESULTS_DIR)/clock_insertion_$(corner).txt)
	for part in $^; do cat $$part; echo; done | sed '$$d' > $@

# The worst setup paths at SS and hold paths at every corner, in both modes,
# of the final layout on its hand-off parasitics. Where sign-off's run
# folder of the level is at hand, its worst slacks stand beside them.
WORST_COUNT ?= 5
WORST_SIGNOFF ?= build/signoff/$(LEVEL_NAME)

worst-paths:
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	FLOW_HOME=$(FLOW_HOME) FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SDC="$(FUNC_SDC)" SHIFT_SDC="$(SHIFT_SDC)" \
	  MODE_VARS='$(MODE_VARS)' THREADS=$(CHECK_THREADS) WORST_COUNT=$(WORST_COUNT) WORST_SIGNOFF=$(WORST_SIGNOFF) \
	  WORST_REPORT=$(REPORTS_DIR)/worst_paths.txt $(CHECK_PNR) -log $(LOG_DIR)/worst_paths.log flow/worst_paths.tcl

.PHONY: worst-paths

# checksums, with the commit and the run that built the views
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) FORCE
	{ echo "# $(DESIGN) hand-off views, level $(LEVEL_NAME)"; \
	  echo "# commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- 2>/dev/null || echo -dirty)"; \
	  echo "# run $(RUN_NAME)"; \
	  echo "# The SS, TT and FF SPEF files come from one extraction, because ASAP7 has one set of rules."; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@

# free space for a whole run
# Seven levels left 23.5 GB in build/ in run r17, release 4.0 adds about
# 3.6 GB, and the fault copies of the two sign-off runs that stand side by
# side take up to 2.6 GB each while they run, so 40 GB is asked for with a
# 25% margin.
SIGNOFF_FREE_GB ?= 40

signoff-space:
	@mkdir -p build
	@free_mb=$$(df -P -B 1000000 build/ | awk 'NR == 2 {print $$4}'); \
	  [ "$$free_mb" -ge $$(( $(SIGNOFF_FREE_GB) * 1000 )) ] || \
	  { echo "make signoff: $$(( free_mb / 1000 )) GB free for build/, under the $(SIGNOFF_FREE_GB) GB (SIGNOFF_FREE_GB) that a whole run needs" >&2; exit 1; }

.PHONY: signoff-space

# Sign-off of every level: the command's own checks, then the project's own.
# The verdict's exit status passes through the log's pipe.
# Two streams run side by side: releases 1.0 to 2.2, each built on the one
# before, and the compact outline's releases 3.0 to 4.0, which take only
# release 2.2's sources and netlist. Those, and every patched copy, are made
# first, so that neither stream writes what the other reads. Each level runs
# with -j 1, because some of its rules take files that an earlier recipe
# writes on the side (release 2.2's spare record), which the streams'
# job slots would otherwise look for too early (run r18).
signoff: signoff-space
	$(MAKE) --no-print-directory signoff-sources
	$(MAKE) --no-print-directory -j 2 signoff-releases signoff-compact

signoff-sources:
	$(MAKE) --no-print-directory LEVEL=eco1 $(ECO_SRC)/patched
	$(MAKE) --no-print-directory LEVEL=8000 $(GRADE_SRC)/patched
	$(MAKE) --no-print-directory LEVEL=8000eco1 $(HOLD_SRC)/patched
	$(MAKE) --no-print-directory LEVEL=8000eco1 synth
	$(MAKE) --no-print-directory LEVEL=lowpower $(LOWPOWER_SRC)/patched
	$(MAKE) --no-print-directory LEVEL=wide $(WIDE_SRC)/patched

signoff-releases:
	$(MAKE) --no-print-directory -j 1 LEVEL=base signoff-level
	$(MAKE) --no-print-directory -j 1 LEVEL=eco1 signoff-level
	$(MAKE) --no-print-directory -j 1 LEVEL=8000 signoff-level
	$(MAKE) --no-print-directory -j 1 LEVEL=spare signoff-level
	$(MAKE) --no-print-directory -j 1 LEVEL=8000eco1 signoff-level

signoff-compact:
	$(MAKE) --no-print-directory -j 1 LEVEL=compact signoff-level
	$(MAKE) --no-print-directory -j 1 LEVEL=lowpower signoff-level
	$(MAKE) --no-print-directory -j 1 LEVEL=wide signoff-level

.PHONY: signoff-sources signoff-releases signoff-compact

# Sign-off reads the level's synthesized netlist too, which release 2.2's
# ECO stage does not need and so does not build. Release 3.1 then compares
# its ports' traces with release 3.0's in every run of the testbench, and
# release 4.1 its traces with release 3.1's and its hand-off views with
# release 3.1's, which the stream has built before it.
signoff-level: handoff-level $(GDS_CHECKSUM) $(SYNTH_NETLIST) $(SOURCE_READY)
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/$(LEVEL_NAME) $(SIGNOFF_FLAGS) \
	  | tee build/signoff-$(LEVEL_NAME).log
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(FINAL_DEF)
	$(if $(filter lowpower,$(LEVEL)),$(MAKE) --no-print-directory trace-compare)
	$(if $(filter wide,$(LEVEL)),$(MAKE) --no-print-directory trace-compare-wide)
	$(if $(filter wide,$(LEVEL)),$(MAKE) --no-print-directory LEVEL=wide dropin-check)

picture: $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(PLACE_DEF) PICTURE=$(BUILD)/$(DESIGN).png \
	  openroad -exit -no_splash flow/picture.tcl

# the README's pictures of the final layout: the releases' in doc/layout.png
# and doc/floorplan.png, the grade's with its level in the name
PICTURE_SUFFIX := $(if $(filter 8000,$(LEVEL)),_8000,$(if $(filter spare,$(LEVEL)),_8000_spare,$(if $(filter 8000eco1,$(LEVEL)),_8000_eco1,$(if $(filter compact,$(LEVEL)),_8000_compact,$(if $(filter lowpower,$(LEVEL)),_8000_lowpower,$(if $(filter wide,$(LEVEL)),_8000_wide,))))))

layout-picture: $(FINAL_GDS)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FINAL_DEF) PICTURE=doc/layout$(PICTURE_SUFFIX).png \
	  PICTURE_WIDTH=800 openroad -exit -no_splash flow/picture.tcl

# the floorplan picture of the final layout, routing and supply mesh hidden;
# that of release 2.2 marks the spare cells and nets that its ECO took
PICTURE_MARKS := $(if $(filter 8000eco1,$(LEVEL)),--used $(REPORTS_DIR)/metal_eco_spares.txt --nets $(REPORTS_DIR)/metal_eco_nets.txt)
# the same floorplan with a global route's gcell edges over the router's
# reserve marked, by default those that the routing stage left before
# detailed routing
CONGESTION_REPORT ?= $(REPORTS_DIR)/route_congestion_repair.rpt
CONGESTION_PICTURE ?= $(REPORTS_DIR)/congestion.png

congestion-picture: $(ECO_ODB)
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(FINAL_DEF) --out $(CONGESTION_PICTURE) --width 700 \
	  --congestion $(CONGESTION_REPORT) --lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(addprefix $(KIT_DIR)/lef/,$(addsuffix .lef,$(KIT_MACROS)))

.PHONY: congestion-picture

floorplan-picture: $(ECO_ODB)
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(FINAL_DEF) --out doc/floorplan$(PICTURE_SUFFIX).png $(PICTURE_MARKS) \
	  --lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(addprefix $(KIT_DIR)/lef/,$(addsuffix .lef,$(KIT_MACROS)))

clean:
	rm -rf $(BUILD) build/signoff-bench-$(LEVEL) build/signoff-early-$(LEVEL)
