# Simulator recipes for the testbench

BENCH_TOP := iq_tb
BENCH_RUNS := workload virus kill columns transit credit core_reset fabric_reset bus reset_write stress
BENCH_SEED ?= 1
BENCH_THREADS ?= 3

# Clock period of each grade
BENCH_PERIOD_NS_850 := 1.176
BENCH_PERIOD_NS_900 := 1.111
BENCH_PERIOD_NS ?= $(BENCH_PERIOD_NS_$(GRADE))
BENCH_BUILD ?= build/bench$(G)

# The kit's clock-gate cell, which the RTL instantiates; it is read where it is installed
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES := model/iq_model.sv tb/iq_tb.sv $(sort $(wildcard rtl/*.v))
BENCH_FILES := $(BENCH_SOURCES) $(BENCH_CELLS)

BENCH_VERILATOR := $(BENCH_BUILD)/verilator/$(BENCH_TOP)

.PHONY: bench bench-four-state

$(BENCH_VERILATOR): $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) \
	  $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { grep -i error $(BENCH_BUILD)/verilator.log; exit 1; }

# Run every test in order and print the last line of each
bench: $(BENCH_VERILATOR)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  $(BENCH_VERILATOR) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  grep '^FIGURE' $$log | sed "s/^/test=$$run: /" || true; \
	  echo "test=$$run: $${result:-no result}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

$(BENCH_BUILD)/poppy/files.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)/poppy
	@printf '%s\n' $(abspath $(BENCH_FILES)) > $@

# The same runs in Poppy, which also shows unknown values on the ports
bench-four-state: $(BENCH_BUILD)/poppy/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/poppy/$$run.log; \
	  poppy sim -f $(BENCH_BUILD)/poppy/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  grep '^FIGURE' $$log | sed "s/^/test=$$run: /" || true; \
	  echo "test=$$run: $${result:-no result}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# The sustained workload at seeds 1 to WORKLOAD_SEEDS and with its default seed: the spread of
# its issue rate (specification, Power workload)
WORKLOAD_SEEDS ?= 2000

.PHONY: workload-seeds
workload-seeds: $(BENCH_VERILATOR)
	python3 -B scripts/workload_seeds.py --bench $(BENCH_VERILATOR) --period $(BENCH_PERIOD_NS) \
	  --seeds $(WORKLOAD_SEEDS) --jobs $(BENCH_THREADS) --out $(BENCH_BUILD)/workload_seeds.txt
