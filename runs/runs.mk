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
