# Reset, flush and port checks of the testbench on faulted copies
#
# Included from the Makefile after tools/sim.mk, whose bench variables it uses.

BENCH_FAULT_BUILD ?= $(BENCH_BUILD)/faults
BENCH_FAULT_SIM = poppy sim --seed $(BENCH_SEED) --x-initial 0 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS)

.PHONY: check-bench-fault check-bench-reset-fault check-bench-flush-fault
.PHONY: check-bench-slow-hclk-fault check-bench-fast-hclk-fault check-bench-short-core-reset-fault
.PHONY: check-bench-short-fabric-reset-fault check-bench-flush-entry-fault check-bench-flush-column-fault
.PHONY: check-bench-late-read-fault check-bench-late-word-fault check-bench-fabric-word-fault check-bench-quiet-reset-fault
.PHONY: check-bench-fabric-read-fault check-bench-kill-timing-fault check-bench-flush-credit-fault check-bench-flush-model-fault check-bench-flush-rename-fault
.PHONY: check-bench-port-fault check-bench-unknown-read-fault check-bench-unknown-issue-fault check-bench-unknown-response-fault
.PHONY: check-bench-short-error-window-fault check-bench-long-error-window-fault check-bench-fall-error-fault
.PHONY: check-bench-stale-clear-fault check-bench-model-clear-fault check-bench-reset-edges-fault check-bench-fabric-outputs-fault
.PHONY: check-bench-rise-extension-fault check-bench-read-wait-fault check-bench-held-wait-fault check-bench-master-fault
.PHONY: check-bench-fabric-take-fault check-bench-reset-edge-load-fault check-bench-reset-edge-op-fault
.PHONY: check-bench-probe-hang-fault

check-bench-fault: check-bench-reset-fault check-bench-flush-fault check-bench-port-fault
check-bench-reset-fault: check-bench-slow-hclk-fault check-bench-fast-hclk-fault check-bench-short-core-reset-fault \
  check-bench-short-fabric-reset-fault check-bench-late-read-fault check-bench-late-word-fault \
  check-bench-fabric-word-fault check-bench-quiet-reset-fault check-bench-fabric-read-fault \
  check-bench-kill-timing-fault
check-bench-port-fault: check-bench-unknown-read-fault check-bench-unknown-issue-fault check-bench-unknown-response-fault \
  check-bench-short-error-window-fault check-bench-long-error-window-fault check-bench-fall-error-fault \
  check-bench-stale-clear-fault check-bench-model-clear-fault check-bench-reset-edges-fault check-bench-fabric-outputs-fault \
  check-bench-rise-extension-fault check-bench-read-wait-fault check-bench-held-wait-fault check-bench-master-fault \
  check-bench-fabric-take-fault
check-bench-flush-fault: check-bench-flush-entry-fault check-bench-flush-column-fault check-bench-flush-credit-fault \
  check-bench-flush-model-fault check-bench-flush-rename-fault check-bench-reset-edge-load-fault \
  check-bench-reset-edge-op-fault check-bench-probe-hang-fault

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

# Issues shown in the first cycle of a core reset: a load on a port above 2, and a port valid
# with no grant behind it
check-bench-reset-edge-load-fault: $(BENCH_FILES) tests/cases/slice_reset_edge_load.patch
	$(call bench_fault,$@,tests/cases/slice_reset_edge_load.patch,core_reset,load op [0-9]+ on issue port [3-7] in the first cycle of a core reset)

check-bench-reset-edge-op-fault: $(BENCH_FILES) tests/cases/slice_reset_edge_valid.patch
	$(call bench_fault,$@,tests/cases/slice_reset_edge_valid.patch,core_reset,port [0-7] issued op -?[0-9]+ in the first cycle of a core reset. not an op that the reset flushes)

# Loads of the column probe that never issue, because no column is free after the reset
check-bench-probe-hang-fault: $(BENCH_FILES) tests/cases/column_alloc_reset_taken.patch
	$(call bench_fault,$@,tests/cases/column_alloc_reset_taken.patch,core_reset,loads after the core reset of cycle [0-9]+ not all issued in 400 cycles)

# Unknown values at the ports: read data, issue data, and the response of an idle slave
check-bench-unknown-read-fault: $(BENCH_FILES) tests/cases/slave_unknown_read_data.patch
	$(call bench_fault,$@,tests/cases/slave_unknown_read_data.patch,fabric_reset,ahb_hrdata is [0-9a-fA-FxXzZ]+. unknown at the end of an OKAY data phase)

check-bench-unknown-issue-fault: $(BENCH_FILES) tests/cases/slice_unknown_issue_data.patch
	$(call bench_fault,$@,tests/cases/slice_unknown_issue_data.patch,transit,iss[0-7]_data is [0-9a-fA-FxXzZ]+. unknown while the port is valid)

check-bench-unknown-response-fault: $(BENCH_FILES) tests/cases/slave_unknown_response.patch
	$(call bench_fault,$@,tests/cases/slave_unknown_response.patch,fabric_reset,ahb_hreadyout [01xXzZ] or ahb_hresp [01xXzZ] unknown after the fabric reset)

# The ERROR window of a core reset: one cycle short and two cycles long after the rise, and never
# entered at the fall
check-bench-short-error-window-fault: $(BENCH_FILES) tests/cases/slave_short_error_window.patch
	$(call bench_fault,$@,tests/cases/slave_short_error_window.patch,reset_write,read of 0x00 in hclk cycle [2-4] after rst_n rose got OKAY. ERROR expected)

check-bench-long-error-window-fault: $(BENCH_FILES) tests/cases/slave_long_error_window.patch
	$(call bench_fault,$@,tests/cases/slave_long_error_window.patch,reset_write,read of 0x00 in hclk cycle [6-8] after rst_n rose got ERROR)

check-bench-fall-error-fault: $(BENCH_FILES) tests/cases/slave_okay_in_core_reset.patch
	$(call bench_fault,$@,tests/cases/slave_okay_in_core_reset.patch,reset_write,read of 0x04 in hclk cycle [34] after rst_n fell got OKAY. ERROR expected)

# Writes that meet a core reset: a clear started by a write that ended ERROR, and a model that
# misses the clear of a write that ended OKAY
check-bench-stale-clear-fault: $(BENCH_FILES) tests/cases/slave_clear_after_error.patch
	$(call bench_fault,$@,tests/cases/slave_clear_after_error.patch,reset_write,read of 0x00 in hclk cycle [5-8] after rst_n rose gave [0-9]+. model [0-9]+ to [0-9]+ in cycles)

check-bench-model-clear-fault: $(BENCH_FILES) tests/cases/bench_model_keeps_counters.patch
	$(call bench_fault,$@,tests/cases/bench_model_keeps_counters.patch,reset_write,read of 0x[0-9a-f]+ gave 0. model [1-9][0-9]* to [1-9][0-9]* in cycles)

# A 4-cycle core reset aimed at three hclk edges. At clock ratios that give such a phase rarely or
# never (1.111 and 1.033 ns), the aim fails instead of the edge count.
check-bench-reset-edges-fault: $(BENCH_FILES) tests/cases/bench_three_edge_reset.patch
	$(call bench_fault,$@,tests/cases/bench_three_edge_reset.patch,core_reset,(the fewest hclk edges that saw a core reset is 3. not 2|no phase in [0-9]+ clk cycles places a 4-cycle core reset at 3 hclk edges))

# Slave timing around resets: ready low in a fabric reset, the first read after rst_n held in its
# address phase, and reads that wait past the limits
check-bench-fabric-outputs-fault: $(BENCH_FILES) tests/cases/slave_busy_in_fabric_reset.patch
	$(call bench_fault,$@,tests/cases/slave_busy_in_fabric_reset.patch,fabric_reset,slave shows ready 0 and response 0 at hclk edge [0-9]+ after hresetn fell. in its reset)

check-bench-rise-extension-fault: $(BENCH_FILES) tests/cases/slave_idle_not_ready.patch
	$(call bench_fault,$@,tests/cases/slave_idle_not_ready.patch,core_reset,read of 0x04 in the first hclk cycle after rst_n rose taken [0-9]+ hclk edges late. at once expected)

check-bench-read-wait-fault: $(BENCH_FILES) tests/cases/bridge_slow_acknowledge.patch
	$(call bench_fault,$@,tests/cases/bridge_slow_acknowledge.patch,fabric_reset,access to 0x[0-9a-f]+ waited more than 16 hclk cycles)

check-bench-held-wait-fault: $(BENCH_FILES) tests/cases/bridge_slow_acknowledge.patch
	$(call bench_fault,$@,tests/cases/bridge_slow_acknowledge.patch,fabric_reset,read of 0x[0-9a-f]+ after hresetn rose waited [0-9]+ hclk cycles. more than 18)

# The master: an address phase driven in a wait state, and the read that a fabric reset
# interrupts started while the slave is busy
check-bench-master-fault: $(BENCH_FILES) tests/cases/bench_master_overlaps.patch
	$(call bench_fault,$@,tests/cases/bench_master_overlaps.patch,fabric_reset,address phase to 0x[0-9a-f]+ started or changed while the slave held ready low)

check-bench-fabric-take-fault: $(BENCH_FILES) tests/cases/bench_fabric_read_busy.patch
	$(call bench_fault,$@,tests/cases/bench_fabric_read_busy.patch,fabric_reset,read of 0x[0-9a-f]+ that hresetn interrupts not taken. ready 0 at its address edge)
