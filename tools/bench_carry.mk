# Counter carry reads against mutated counters
#
# Included from the Makefile after tools/sim.mk, whose grade's period it
# takes. Run from the repository root, for example: make bench-carry-mutant

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
CARRY_BUILD ?= build/bench-carry$(G)
CARRY_THREADS ?= 3
CARRY_PERIOD_NS ?= $(BENCH_PERIOD_NS)
CARRY_PATCH = patch -s -F 0 -r - --no-backup-if-mismatch

# The kit's clock-gate cell, as the bench reads it
CARRY_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CARRY_BENCH := model/iq_model.sv tb/iq_tb.sv
CARRY_RTL := $(sort $(wildcard rtl/*.v))

# A sign-off run's mutants folder and the mutant to run from its mutated RTL
# The folder is named here, not from TOP_SIGNOFF, because it is a
# prerequisite and this file is read before tools/flow_top.mk.
CARRY_MUTANTS ?= build/signoff/iq_top$(G)/mutants
CARRY_MUTANT ?= 3

.PHONY: bench-carry-mutant bench-carry-signoff-mutant

# Build the bench in Verilator as the bench recipe does
# Arguments: folder, sources
define carry_build
	@mkdir -p $(1)
	verilator --binary --timing -j $(CARRY_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  --top-module iq_tb -Mdir $(1) -o iq_tb $(2) > $(1).log 2>&1 \
	  || { grep -i error $(1).log; exit 1; }
endef

# Run the bus run, which must end in BENCH FAIL with a counter read outside its window
# Arguments: name, bench, log, extra plusargs
define carry_expect_fail
	@echo "$(1): bus run, which must fail, log in $(3)"
	@$(2) +test=bus $(4) +period_ns=$(CARRY_PERIOD_NS) > $(3) 2>&1 || true
	@result=$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1 || true); \
	if [ "$$result" = "BENCH PASS" ]; then echo "$(1): FAIL, the bus run passed"; exit 1; fi; \
	if [ "$$result" != "BENCH FAIL" ]; then tail -5 $(3); echo "$(1): FAIL, the bus run ended without a verdict"; exit 1; fi; \
	grep -m 3 -E '^ERROR cycle [0-9]+: counter [0-9]+ reads [0-9]+, model [0-9]+ to [0-9]+ in cycles' $(3) || { \
	  grep -m 3 '^ERROR' $(3); echo "$(1): FAIL, the run failed without a counter read outside its window"; exit 1; }
	@echo "$(1): PASS, the bus run failed as it must"
endef

# Top mutant 3 of release 1.1's draw, as a patch to a copy of the counters
CARRY_MUTANT3 := $(CARRY_BUILD)/mutant3

$(CARRY_MUTANT3)/rtl/iq_counters.v: rtl/iq_counters.v tests/formal/counter_select_mutant3.patch
	@mkdir -p $(dir $@)
	$(CARRY_PATCH) -o - rtl/iq_counters.v < tests/formal/counter_select_mutant3.patch > $@ \
	  || { echo "bench-carry-mutant: FAIL, the patch does not apply to rtl/iq_counters.v"; exit 1; }

$(CARRY_MUTANT3)/verilator/iq_tb: $(CARRY_BENCH) $(CARRY_RTL) $(CARRY_MUTANT3)/rtl/iq_counters.v
	$(call carry_build,$(CARRY_MUTANT3)/verilator,$(CARRY_BENCH) $(filter-out rtl/iq_counters.v,$(CARRY_RTL)) \
	  $(CARRY_MUTANT3)/rtl/iq_counters.v $(CARRY_CELLS))

bench-carry-mutant: $(CARRY_MUTANT3)/verilator/iq_tb
	$(call carry_expect_fail,$@,$<,$(CARRY_MUTANT3)/bus.log,)

# A mutant of a sign-off run's draw, from its mutated top with the other modules as they stand
CARRY_SIGNOFF := $(CARRY_BUILD)/signoff

$(CARRY_SIGNOFF)/verilator/iq_tb: $(CARRY_BENCH) $(CARRY_RTL) $(CARRY_MUTANTS)/mutated.v
	$(call carry_build,$(CARRY_SIGNOFF)/verilator,$(CARRY_BENCH) $(filter-out rtl/iq_top.v,$(CARRY_RTL)) \
	  $(CARRY_MUTANTS)/mutated.v $(CARRY_CELLS))

bench-carry-signoff-mutant: $(CARRY_SIGNOFF)/verilator/iq_tb
	$(call carry_expect_fail,$@,$<,$(CARRY_SIGNOFF)/bus_$(CARRY_MUTANT).log,+signoff_mutant=$(CARRY_MUTANT))

# The bus run's lag checks on a bench copy that learns a lag one cycle too long from every third
# read, so that reads disagree with the delay learned before them and the issue counters drift
# off their own lag
CARRY_JITTER := $(CARRY_BUILD)/jitter

.PHONY: bench-carry-lag-fault

$(CARRY_JITTER)/tb/iq_tb.sv: tb/iq_tb.sv tests/cases/bench_lag_jitter.patch
	@mkdir -p $(dir $@)
	$(CARRY_PATCH) -o - tb/iq_tb.sv < tests/cases/bench_lag_jitter.patch > $@ \
	  || { echo "bench-carry-lag-fault: FAIL, the patch does not apply to tb/iq_tb.sv"; exit 1; }

$(CARRY_JITTER)/verilator/iq_tb: model/iq_model.sv $(CARRY_JITTER)/tb/iq_tb.sv $(CARRY_RTL)
	$(call carry_build,$(CARRY_JITTER)/verilator,model/iq_model.sv $(CARRY_JITTER)/tb/iq_tb.sv $(CARRY_RTL) $(CARRY_CELLS))

bench-carry-lag-fault: $(CARRY_JITTER)/verilator/iq_tb
	@echo "$@: bus run, which must fail on its lag checks, log in $(CARRY_JITTER)/bus.log"
	@$< +test=bus +period_ns=$(CARRY_PERIOD_NS) > $(CARRY_JITTER)/bus.log 2>&1 || true
	@result=$$(grep -E '^BENCH (PASS|FAIL)' $(CARRY_JITTER)/bus.log | tail -1 || true); \
	if [ "$$result" != "BENCH FAIL" ]; then tail -5 $(CARRY_JITTER)/bus.log; echo "$@: FAIL, the bus run gave '$${result:-no result}'"; exit 1; fi
	@grep -E '^ERROR cycle [0-9]+: [0-9]+ reads of the issue counters gave a lag that the delay learned before them excludes' $(CARRY_JITTER)/bus.log \
	  || { grep -m 5 '^ERROR' $(CARRY_JITTER)/bus.log; echo "$@: FAIL, no lag conflict reported"; exit 1; }
	@grep -E '^ERROR cycle [0-9]+: issue counters take their values -?[0-9]+ cycles off their own lag' $(CARRY_JITTER)/bus.log \
	  || { grep -m 5 '^ERROR' $(CARRY_JITTER)/bus.log; echo "$@: FAIL, no issue counter offset reported"; exit 1; }
	@echo "$@: PASS, the bus run failed on both lag checks as it must"
