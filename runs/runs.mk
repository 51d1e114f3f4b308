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
