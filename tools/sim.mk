# reset runs from a random start, also usable alone: make -f tools/sim.mk sim-random-start

POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow

SIM_DESIGN_JSON ?= $(if $(DESIGN_JSON),$(DESIGN_JSON),design.json)
SIM_DESIGN_FIELD = python3 -c 'import json, sys; value = json.load(open("$(SIM_DESIGN_JSON)")); \
  [value := value[key] for key in sys.argv[1:]]; print("\n".join(value) if isinstance(value, list) else value)'
RTL_FILES ?= $(shell $(SIM_DESIGN_FIELD) files)
BENCH_FILES ?= $(shell $(SIM_DESIGN_FIELD) bench files)
BENCH_TOP ?= $(shell $(SIM_DESIGN_FIELD) bench top)
CORE_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN_JSON)"))["clocks"][0]["period_ns"])')
MACRO_MODELS ?= $(wildcard models/*.v)

# the kit cells that the clock mux and gate wrappers instantiate
SIM_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

SIM_RANDOM_DIR ?= $(if $(BUILD),$(BUILD),build/avocet_pims)/sim-random
SIM_RANDOM_RUNS ?= reset_all reset_core reset_host reset_ring
SIM_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8

# Only the design starts from drawn values, the testbench as written. Each run takes its
# plusargs from design.json, and fails on a nonzero exit ($error or a failed assertion), an
# ERROR line, BENCH FAIL, or a last line other than BENCH PASS.
sim-random-start: $(SOURCE_READY)
	@mkdir -p $(SIM_RANDOM_DIR)
	@printf -- '-v %s\n' $(SIM_KIT_MODELS) > $(SIM_RANDOM_DIR)/files.f
	@printf '%s\n' $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) >> $(SIM_RANDOM_DIR)/files.f
	@failed=""; \
	for run in $(SIM_RANDOM_RUNS); do \
	  plusargs=$$($(SIM_DESIGN_FIELD) bench plusargs | grep -E "^\+test=$$run( |$$)" | sed 's/ *+verilator+[^ ]*//g'); \
	  if [ -z "$$plusargs" ]; then echo "FAIL  $$run: no such run in design.json"; failed="$$failed $$run"; continue; fi; \
	  for seed in $(SIM_RANDOM_SEEDS); do \
	    log=$(SIM_RANDOM_DIR)/$$run.seed$$seed.log; \
	    $(POPPY) sim -f $(SIM_RANDOM_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 \
	      --seed $$seed --two-state=random:$$seed --two-state-module avocet_pims \
	      $$plusargs +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status = 0 ] && ! grep -qE '^ERROR|BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      echo "ok    $$run, start $$seed"; \
	    else \
	      echo "FAIL  $$run, start $$seed (exit $$status, log $$log)"; \
	      grep -m 4 -A 1 '^ERROR' $$log; \
	      failed="$$failed $$run/$$seed"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "RANDOM START FAIL:$$failed"; exit 1; fi; \
	echo "RANDOM START PASS"

.PHONY: sim-random-start

# Enable duty of every clock gate on the workload run, from the RTL with a bound
# monitor. The window defaults to sign-off's workload window of release 3.0 (run r16).
# DUTY_SEED runs the workload with another seed, into a report of its own.
DUTY_FROM_NS ?= 0
DUTY_TO_NS ?= 44551.037
DUTY_SEED ?=
DUTY_NAME = enable_duty$(if $(DUTY_SEED),_seed$(DUTY_SEED))
ENABLE_DUTY_REPORT = $(REPORTS_DIR)/$(DUTY_NAME).tsv

enable-duty: $(SOURCE_READY)
	mkdir -p $(SIM_DIR) $(REPORTS_DIR)
	rm -f $(SIM_DIR)/$(DUTY_NAME).counts
	plusargs=$$($(DESIGN_FIELD) bench plusargs | grep -E '^\+test=workload( |$$)'); \
	test -n "$$plusargs" || { echo "enable-duty: no workload run in $(DESIGN_JSON)"; exit 1; }; \
	$(if $(DUTY_SEED),plusargs=$$(echo "$$plusargs" | sed 's/+seed=[0-9]*/+seed=$(DUTY_SEED)/');) \
	$(POPPY) sim --top $(BENCH_TOP) $(addprefix -I,$(RTL_INCLUDES) $(BENCH_INCLUDES)) \
	  $(addprefix -v ,$(CELL_MODELS)) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) signoff/scripts/enable_duty.sv \
	  $$plusargs +period_ns=$(CORE_PERIOD_NS) +duty_file=$(SIM_DIR)/$(DUTY_NAME).counts \
	  +duty_from_ns=$(DUTY_FROM_NS) +duty_to_ns=$(DUTY_TO_NS) > $(SIM_DIR)/$(DUTY_NAME).log 2>&1 \
	  && tail -n 1 $(SIM_DIR)/$(DUTY_NAME).log | grep -qx "BENCH PASS" \
	  || { tail -n 30 $(SIM_DIR)/$(DUTY_NAME).log; exit 1; }
	python3 signoff/scripts/enable_duty.py $(SIM_DIR)/$(DUTY_NAME).counts $(DUTY_FROM_NS) $(DUTY_TO_NS) > $(ENABLE_DUTY_REPORT)
	cat $(ENABLE_DUTY_REPORT)

.PHONY: enable-duty

# The workload run on the level's final netlist, as sign-off runs it for power,
# with the cells modelled from the TT Liberty and every net of the design
# written to a VCD. WORKLOAD_SEED replaces the seed of the design file's run.
WORKLOAD_SEED ?= 1
WORKLOAD_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
WORKLOAD_DIR = $(BUILD)/power-seed/seed$(WORKLOAD_SEED)
WORKLOAD_THREADS ?= 4

workload-netlist: $(SOURCE_READY)
	test -f $(WORKLOAD_NETLIST) || { echo "workload-netlist: missing input $(WORKLOAD_NETLIST)"; exit 1; }
	mkdir -p $(WORKLOAD_DIR)
	rm -f $(WORKLOAD_DIR)/workload.vcd
	$(CHECK_PYTHON) signoff/scripts/cell_models.py --liberty $(CHECK_LIBERTY_TT) --netlist $(WORKLOAD_NETLIST) \
	  --skip $(KIT_MACROS) -o $(WORKLOAD_DIR)/cells.v > $(WORKLOAD_DIR)/cells.log
	printf '%s\n' $(WORKLOAD_DIR)/cells.v $(MACRO_MODELS) $(WORKLOAD_NETLIST) $(BENCH_FILES) \
	  signoff/scripts/workload_dump.sv > $(WORKLOAD_DIR)/files.f
	plusargs=$$($(DESIGN_FIELD) bench plusargs | grep -E '^\+test=workload( |$$)' | sed 's/+seed=[0-9]*/+seed=$(WORKLOAD_SEED)/'); \
	test -n "$$plusargs" || { echo "workload-netlist: no workload run in $(DESIGN_JSON)"; exit 1; }; \
	$(POPPY) sim -f $(WORKLOAD_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(WORKLOAD_THREADS) \
	  --seed $(WORKLOAD_SEED) $$plusargs +period_ns=$(CORE_PERIOD_NS) +dump=$(WORKLOAD_DIR)/workload.vcd \
	  > $(WORKLOAD_DIR)/sim.log 2>&1 \
	  && tail -n 1 $(WORKLOAD_DIR)/sim.log | grep -qx "BENCH PASS" && test -s $(WORKLOAD_DIR)/workload.vcd \
	  || { tail -n 30 $(WORKLOAD_DIR)/sim.log; exit 1; }

.PHONY: workload-netlist
# Every run of the level with the port recorder bound into the design, TRACE_JOBS at a
# time. A run's own verdict is left to its log: the traces are compared afterwards, and a
# run that stops early leaves a trace without its closing line.
TRACE_DIR ?= $(BUILD)/traces
TRACE_JOBS ?= 4
TRACE_RTL ?= $(RTL_FILES)
TRACE_BENCH ?= $(BENCH_FILES)
TRACE_RECORDER ?= signoff/scripts/port_trace_tb.sv

trace-sim: $(SOURCE_READY)
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)
	printf -- '-v %s\n' $(CELL_MODELS) > $(TRACE_DIR)/files.f
	printf '%s\n' $(MACRO_MODELS) $(TRACE_RTL) $(TRACE_BENCH) $(TRACE_RECORDER) >> $(TRACE_DIR)/files.f
	set -o pipefail; $(DESIGN_FIELD) bench plusargs | nl -w1 -s' ' | while read -r run plusargs; do \
	  echo "$(POPPY) sim -f $(TRACE_DIR)/files.f --top $(BENCH_TOP) --threads 1 $$plusargs +period_ns=$(CORE_PERIOD_NS) +trace=$(TRACE_DIR)/run$$run.trace > $(TRACE_DIR)/run$$run.log 2>&1"; \
	done > $(TRACE_DIR)/commands.txt
	xargs -P $(TRACE_JOBS) -d '\n' -n 1 bash -c < $(TRACE_DIR)/commands.txt || true
	for log in $(TRACE_DIR)/run*.log; do printf '%s: %s\n' "$$log" "$$(tail -n 1 $$log)"; done

.PHONY: trace-sim
