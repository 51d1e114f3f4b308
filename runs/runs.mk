# extraction correlation of one level's final layout
# The record is written only by this target, and only where asked for.
CORRELATION_LEVEL ?= $(LEVEL_NAME)
CORRELATION_LAYOUT ?= build/$(CORRELATION_LEVEL)/final/$(DESIGN).def
CORRELATION_TOP ?= $(DESIGN)
CORRELATION_FLOW_SPEF ?= build/$(CORRELATION_LEVEL)/final/$(DESIGN).spef
CORRELATION_SIGNOFF ?= build/signoff/$(CORRELATION_LEVEL)
CORRELATION_FUNC_SDC ?= $(FUNC_SDC)
CORRELATION_SHIFT_SDC ?= $(SHIFT_SDC)
CORRELATION_COUNT ?= 5
CORRELATION_RECORD ?= runs/correlation-$(CORRELATION_LEVEL).rst
CORRELATION_TITLE ?= $(CORRELATION_LEVEL)
CORRELATION_WORK ?= build/correlation/$(CORRELATION_LEVEL)

# Four sessions of one thread each run at once, 1.5 GB apiece.
CORRELATION_JOBS ?= 4

correlation:
	FLOW_HOME=$(FLOW_HOME) PYTHONDONTWRITEBYTECODE=1 python3 runs/correlation.py \
	  --layout $(CORRELATION_LAYOUT) --top $(CORRELATION_TOP) --title "$(CORRELATION_TITLE)" \
	  --flow-spef $(CORRELATION_FLOW_SPEF) --signoff $(CORRELATION_SIGNOFF) \
	  --func-sdc $(CORRELATION_FUNC_SDC) --shift-sdc $(CORRELATION_SHIFT_SDC) \
	  --count $(CORRELATION_COUNT) --jobs $(CORRELATION_JOBS) \
	  --work $(CORRELATION_WORK) --out $(CORRELATION_RECORD)

.PHONY: correlation

# the flow's own timer against sign-off's, on one level's final layout and
# sign-off's parasitics; TIMER_SETTINGS= times with the timer's defaults
TIMER_SIGNOFF ?= build/signoff/$(LEVEL_NAME)
TIMER_LAYOUT ?= $(FINAL_DIR)/$(DESIGN).odb
TIMER_TOLERANCE_PS ?= 1.0
TIMER_OUT ?=
TIMER_FUNC_SDC ?= $(FUNC_SDC)
TIMER_SHIFT_SDC ?= $(SHIFT_SDC)

timer-correlation:
	FLOW_HOME=$(FLOW_HOME) SDC="$(TIMER_FUNC_SDC)" SHIFT_SDC="$(TIMER_SHIFT_SDC)" TIMER_LAYOUT=$(TIMER_LAYOUT) \
	  TIMER_SIGNOFF=$(TIMER_SIGNOFF) TIMER_TOLERANCE_PS=$(TIMER_TOLERANCE_PS) TIMER_OUT=$(TIMER_OUT) \
	  $(CHECK_PNR) runs/timer_correlation.tcl | grep -v '^\[\|^read \|^wrote \|^generated-by'; \
	  exit $${PIPESTATUS[0]}

.PHONY: timer-correlation

# Power by group of release 3.0 from its sign-off instance table, and, on the
# level that gates the memory clocks, the estimate of release 3.1 from the
# enable duty that the RTL workload run measures.
POWER_SIGNOFF ?= build/signoff/$(COMPACT_LEVEL)
POWER_NETLIST ?= build/$(COMPACT_LEVEL)/final/$(DESIGN).v
POWER_LIMITS ?= signoff/$(COMPACT_LEVEL).limits.toml
POWER_RUN ?=
POWER_OUT ?= $(REPORTS_DIR)/power_groups.rst

power-groups: $(if $(filter lowpower,$(LEVEL)),enable-duty)
	mkdir -p $(dir $(POWER_OUT)) $(BUILD)/power-estimate
	$(if $(filter lowpower,$(LEVEL)),PLATFORM_DIR=$(PLATFORM_DIR) GATE_DUTY=$(ENABLE_DUTY_REPORT) \
	  GATE_POWER=$(REPORTS_DIR)/gate_power.tsv GATE_WORK=$(BUILD)/power-estimate \
	  $(CHECK_STA) signoff/scripts/gate_power.tcl > $(BUILD)/power-estimate/gate_power.log)
	$(CHECK_PYTHON) signoff/scripts/power_groups.py $(POWER_SIGNOFF) $(POWER_NETLIST) --limits $(POWER_LIMITS) \
	  $(if $(POWER_RUN),--run $(POWER_RUN)) \
	  $(if $(filter lowpower,$(LEVEL)),--duty $(ENABLE_DUTY_REPORT) --gates $(REPORTS_DIR)/gate_power.tsv) > $(POWER_OUT)
	cat $(POWER_OUT)

.PHONY: power-groups

# Power by group and the memory gates' enable duty on a second seed of the
# workload, beside sign-off's figure of seed 1. Each seed runs on the final
# netlist and is timed on the final layout's TT parasitics by the own script,
# seed 1 too, so that its distance from sign-off's figure shows. The two seeds
# run side by side at four threads each.
POWER_SEED ?= 2
POWER_SEED_SIGNOFF ?= build/signoff/$(LEVEL_NAME)
POWER_SEED_SPEF ?= $(HANDOFF_DIR)/$(DESIGN)_tt.spef
POWER_SEED_LIMITS ?= signoff/$(LEVEL_NAME).limits.toml
POWER_SEED_OUT ?= $(REPORTS_DIR)/power_seed$(POWER_SEED).rst
POWER_SEED_FILES = $(BUILD)/power-seed/seed$(1)/instances.tsv $(BUILD)/power-seed/seed$(1)/macro_pins.tsv \
  $(REPORTS_DIR)/enable_duty_seed$(1).tsv

power-seed:
	for input in $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN).v $(POWER_SEED_SPEF) $(POWER_SEED_LIMITS) \
	  $(POWER_SEED_SIGNOFF)/report.json $(POWER_SEED_SIGNOFF)/power/instances.tsv \
	  $(POWER_SEED_SIGNOFF)/activity/activity.tcl; do \
	  test -f $$input || { echo "power-seed: missing input $$input"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j 2 --output-sync=target power-seed-run-1 power-seed-run-$(POWER_SEED)
	$(CHECK_PYTHON) signoff/scripts/power_seed.py $(POWER_SEED_SIGNOFF) $(FINAL_DIR)/$(DESIGN).v \
	  --limits $(POWER_SEED_LIMITS) --seed $(POWER_SEED) \
	  --reference $(call POWER_SEED_FILES,1) --other $(call POWER_SEED_FILES,$(POWER_SEED)) > $(POWER_SEED_OUT)
	cat $(POWER_SEED_OUT)

# one seed: the netlist run, its activity by net, power by instance, and the
# gates' duty from the RTL over the same run
power-seed-run-%:
	$(MAKE) --no-print-directory workload-netlist WORKLOAD_SEED=$*
	$(CHECK_PYTHON) signoff/scripts/vcd_activity.py $(BUILD)/power-seed/seed$*/workload.vcd --scope $(BENCH_TOP).dut \
	  -o $(BUILD)/power-seed/seed$*/activity.tsv
	FLOW_HOME=$(FLOW_HOME) POWER_LAYOUT=$(FINAL_DEF) POWER_SPEF=$(POWER_SEED_SPEF) POWER_SDC="$(FUNC_SDC)" \
	  POWER_ACTIVITY=$(BUILD)/power-seed/seed$*/activity.tsv POWER_WORK=$(BUILD)/power-seed/seed$*/liberty \
	  POWER_TABLE=$(BUILD)/power-seed/seed$*/instances.tsv POWER_PINS=$(BUILD)/power-seed/seed$*/macro_pins.tsv \
	  openroad -no_splash -no_init -exit -threads 4 -log $(BUILD)/power-seed/seed$*/power.log \
	  signoff/scripts/workload_power.tcl > /dev/null \
	  || { grep -E '^Error|^pins|^nets' $(BUILD)/power-seed/seed$*/power.log; exit 1; }
	grep -E '^pins|^nets' $(BUILD)/power-seed/seed$*/power.log
	end_ns=$$(sed -n '1s/.* to \([0-9.]*\) ns$$/\1/p' $(BUILD)/power-seed/seed$*/activity.tsv); \
	test -n "$$end_ns" || { echo "power-seed: no run length in $(BUILD)/power-seed/seed$*/activity.tsv"; exit 1; }; \
	$(MAKE) --no-print-directory enable-duty DUTY_SEED=$* DUTY_TO_NS=$$end_ns > $(BUILD)/power-seed/seed$*/duty.log \
	  || { cat $(BUILD)/power-seed/seed$*/duty.log; exit 1; }

.PHONY: power-seed

# Seed 1's activity with one toggling net dropped must stop the power script.
power-seed-fault:
	test -f $(BUILD)/power-seed/seed1/activity.tsv || { echo "power-seed-fault: run make power-seed first"; exit 1; }
	mkdir -p $(BUILD)/power-seed/fault
	net=$$(awk -F '\t' '$$1 ~ /^_[0-9]+_$$/ && $$2 > 0 { print $$1; exit }' $(BUILD)/power-seed/seed1/activity.tsv); \
	test -n "$$net" || { echo "power-seed-fault: no net to drop"; exit 1; }; \
	grep -v -P "^\Q$$net\E\t" $(BUILD)/power-seed/seed1/activity.tsv > $(BUILD)/power-seed/fault/activity.tsv; \
	FLOW_HOME=$(FLOW_HOME) POWER_LAYOUT=$(FINAL_DEF) POWER_SPEF=$(POWER_SEED_SPEF) POWER_SDC="$(FUNC_SDC)" \
	  POWER_ACTIVITY=$(BUILD)/power-seed/fault/activity.tsv POWER_WORK=$(BUILD)/power-seed/fault/liberty \
	  POWER_TABLE=$(BUILD)/power-seed/fault/instances.tsv POWER_PINS=$(BUILD)/power-seed/fault/macro_pins.tsv \
	  openroad -no_splash -no_init -exit -threads 4 -log $(BUILD)/power-seed/fault/power.log \
	  signoff/scripts/workload_power.tcl > /dev/null \
	  && { echo "power-seed-fault: the power script took the activity without $$net"; exit 1; }; \
	grep -E '^Error|^nets' $(BUILD)/power-seed/fault/power.log; \
	grep -q "^nets not in the run: 3 .*$$net" $(BUILD)/power-seed/fault/power.log \
	  || { echo "power-seed-fault: the power script failed, but not on $$net"; exit 1; }; \
	echo "power script stopped on the dropped net $$net"

.PHONY: power-seed-fault
