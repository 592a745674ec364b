# Reset and flush checks of the testbench on faulted copies
#
# Included from the Makefile after tools/sim.mk, whose bench variables it uses.

BENCH_FAULT_BUILD ?= $(BENCH_BUILD)/faults
BENCH_FAULT_SIM = poppy sim --seed $(BENCH_SEED) --x-initial 0 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS)

.PHONY: check-bench-fault check-bench-reset-fault check-bench-flush-fault
.PHONY: check-bench-slow-hclk-fault check-bench-fast-hclk-fault check-bench-short-core-reset-fault
.PHONY: check-bench-short-fabric-reset-fault check-bench-flush-entry-fault check-bench-flush-column-fault
.PHONY: check-bench-late-read-fault check-bench-late-word-fault check-bench-fabric-word-fault check-bench-quiet-reset-fault
.PHONY: check-bench-fabric-read-fault check-bench-kill-timing-fault check-bench-flush-credit-fault check-bench-flush-model-fault check-bench-flush-rename-fault

check-bench-fault: check-bench-reset-fault check-bench-flush-fault
check-bench-reset-fault: check-bench-slow-hclk-fault check-bench-fast-hclk-fault check-bench-short-core-reset-fault \
  check-bench-short-fabric-reset-fault check-bench-late-read-fault check-bench-late-word-fault \
  check-bench-fabric-word-fault check-bench-quiet-reset-fault check-bench-fabric-read-fault \
  check-bench-kill-timing-fault
check-bench-flush-fault: check-bench-flush-entry-fault check-bench-flush-column-fault check-bench-flush-credit-fault \
  check-bench-flush-model-fault check-bench-flush-rename-fault

# Patch a copy of the bench, model and RTL, run one test on it, and require BENCH FAIL with the
# expected message. Registers start at 0, as in Verilator, so that a patch may drop a reset.
# Arguments: name, patch, run, message (extended regular expression without commas)
define bench_fault
	@echo "$(1): $(notdir $(2)) on a copy in $(BENCH_FAULT_BUILD)/$(1), run $(3), which must fail"
	@rm -rf $(BENCH_FAULT_BUILD)/$(1)
	@mkdir -p $(BENCH_FAULT_BUILD)/$(1)
	@cp -r rtl model tb $(BENCH_FAULT_BUILD)/$(1)/
	@patch -s -p0 -F 0 --no-backup-if-mismatch -d $(BENCH_FAULT_BUILD)/$(1) < $(2) \
	  || { echo "$(1): FAIL, $(2) does not apply"; exit 1; }
	@printf '%s\n' $(addprefix $(abspath $(BENCH_FAULT_BUILD)/$(1))/,$(BENCH_SOURCES)) $(BENCH_CELLS) \
	  > $(BENCH_FAULT_BUILD)/$(1)/files.f
	@$(BENCH_FAULT_SIM) -f $(BENCH_FAULT_BUILD)/$(1)/files.f --top $(BENCH_TOP) +test=$(3) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_FAULT_BUILD)/$(1)/$(3).log 2>&1 || true
	@log=$(BENCH_FAULT_BUILD)/$(1)/$(3).log; \
	result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	if [ "$$result" != "BENCH FAIL" ]; then \
	  tail -20 $$log; echo "$(1): FAIL, the faulted copy gave '$${result:-no result}', not BENCH FAIL"; exit 1; \
	fi; \
	grep -E '^ERROR cycle [0-9]+: $(4)' $$log | head -3 | sed 's/^/  /' | grep . \
	  || { grep '^ERROR' $$log | head -5; echo "$(1): FAIL, the bench failed, but not with the expected message"; exit 1; }
	@echo "$(1): PASS, the check failed on the faulted copy as it must"
endef

# Reset pulses: hclk too slow for a core reset of four clk cycles, hclk so fast that a fabric reset
# of two hclk cycles meets two clk edges, a core reset of three cycles and a fabric reset of one
check-bench-slow-hclk-fault: $(BENCH_FILES) tests/cases/bench_slow_hclk.patch
	$(call bench_fault,$@,tests/cases/bench_slow_hclk.patch,core_reset,core reset of 4 clk cycles seen at [01] hclk edges. under two)

check-bench-fast-hclk-fault: $(BENCH_FILES) tests/cases/bench_fast_hclk.patch
	$(call bench_fault,$@,tests/cases/bench_fast_hclk.patch,fabric_reset,fabric reset of 2 hclk cycles seen at 2 clk edges. under three)

check-bench-short-core-reset-fault: $(BENCH_FILES) tests/cases/bench_short_core_reset.patch
	$(call bench_fault,$@,tests/cases/bench_short_core_reset.patch,core_reset,rst_n low for 3 clk cycles. under four)

check-bench-short-fabric-reset-fault: $(BENCH_FILES) tests/cases/bench_short_fabric_reset.patch
	$(call bench_fault,$@,tests/cases/bench_short_fabric_reset.patch,fabric_reset,hresetn low at 1 hclk edges. under two)

# First cycle after a reset: a read that starts four hclk edges late, ops queued 17 cycles late,
# lane words held back past the end of a fabric reset, and core resets with nothing in flight
check-bench-late-read-fault: $(BENCH_FILES) tests/cases/bench_late_first_read.patch
	$(call bench_fault,$@,tests/cases/bench_late_first_read.patch,core_reset,read of 0x04 in the first hclk cycle after rst_n rose got OKAY. ERROR expected)

check-bench-late-word-fault: $(BENCH_FILES) tests/cases/bench_late_probe.patch
	$(call bench_fault,$@,tests/cases/bench_late_probe.patch,core_reset,first lane word after the core reset in cycle [0-9]+. first credit in cycle -?[0-9]+)

check-bench-fabric-word-fault: $(BENCH_FILES) tests/cases/bench_long_lane_pause.patch
	$(call bench_fault,$@,tests/cases/bench_long_lane_pause.patch,fabric_reset,no lane word in the first clk cycle after hresetn rose)

check-bench-quiet-reset-fault: $(BENCH_FILES) tests/cases/bench_quiet_reset.patch
	$(call bench_fault,$@,tests/cases/bench_quiet_reset.patch,core_reset,no load report came after the 4-cycle core reset ended)

# Release 1.1's bus slave, which ignored an address phase taken while its synchronized fabric
# reset lasted and ended that read OKAY with 0
check-bench-fabric-read-fault: $(BENCH_FILES) tests/cases/release11_slave.patch
	$(call bench_fault,$@,tests/cases/release11_slave.patch,fabric_reset,read of 0x[0-9a-f]+ in the first hclk cycle after hresetn rose gave 0)

# Release 1.1's model, which counted each slice's kills one cycle early
check-bench-kill-timing-fault: $(BENCH_FILES) tests/cases/model_kill_count_early.patch
	$(call bench_fault,$@,tests/cases/model_kill_count_early.patch,bus,kill and replay counters take their values -1 and 0 cycles off)

# Flushed ops: entries that outlive a core reset, columns that outlive it, credits that come back
# before the late reports' masks, and a model or a rename that takes the late reports
check-bench-flush-entry-fault: $(BENCH_FILES) tests/cases/flush_entry_valid.patch
	$(call bench_fault,$@,tests/cases/flush_entry_valid.patch,core_reset,op [0-9]+. flushed by the core reset of cycle [0-9]+. issued on port [0-7] after it)

check-bench-flush-column-fault: $(BENCH_FILES) tests/cases/flush_column_kept.patch
	$(call bench_fault,$@,tests/cases/flush_column_kept.patch,core_reset,column [0-9]+. held by op [0-9]+ when the core reset of cycle [0-9]+ flushed it. not given out after the reset)

check-bench-flush-credit-fault: $(BENCH_FILES) tests/cases/flush_early_credits.patch
	$(call bench_fault,$@,tests/cases/flush_early_credits.patch,core_reset,op [0-9]+ sent in cycle [0-9]+ meets the masks of the late report for op [0-9]+ on ld[0-2])

check-bench-flush-model-fault: $(BENCH_FILES) tests/cases/flush_model_filter.patch
	$(call bench_fault,$@,tests/cases/flush_model_filter.patch,core_reset,late report on ld[0-2] in cycle [0-9]+ for op [0-9]+. flushed by the core reset of cycle [0-9]+. accepted by the model)

check-bench-flush-rename-fault: $(BENCH_FILES) tests/cases/bench_rename_takes_late.patch
	$(call bench_fault,$@,tests/cases/bench_rename_takes_late.patch,core_reset,late report on ld[0-2] in cycle [0-9]+ for op [0-9]+. flushed by the core reset of cycle [0-9]+. taken by rename)
