# Project checks: four-state reset, scan shift and activity
#
# Included from the Makefile, whose grade and flow folders they read. Run
# from the repository root, for example: make check-xprop

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= build/checks$(G)
CHECKS_THREADS ?= 2
CHECKS_SEED ?= 1

CHECKS_SLICE_RESULTS ?= $(SLICE_RESULTS)
CHECKS_SLICE_SYNTH ?= $(SLICE_SYNTH)/iq_slice.v
CHECKS_TOP_RESULTS ?= $(TOP_RESULTS)

# The kit's cell models, read where they are installed. They exist in RVT
# only, so netlist copies name every cell in RVT; the function is the same.
CHECKS_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_CELLS := $(sort $(wildcard $(CHECKS_CELL_DIR)/asap7sc7p5t_*.v))
CHECKS_SEQ_CELLS := $(CHECKS_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_RVT := sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

CHECKS_SIM = poppy sim --seed $(CHECKS_SEED) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)
CHECKS_LAYOUT = laypnr -exit -no_init -threads $(CHECKS_THREADS)

.PHONY: check-xprop check-xprop-rtl check-xprop-netlist check-xprop-fault
.PHONY: check-scan-slice check-scan-slice-fault check-scan-top check-scan-top-fault
.PHONY: activity checks checks-faults

checks: check-xprop check-scan-slice check-scan-top
checks-faults: check-xprop-fault check-scan-slice-fault check-scan-top-fault

# Run a file list in the simulator and require its PASS line
# Arguments: name, file list, top, log, pass line, extra options
define checks_run
	@echo "$(1): simulating, log in $(4)"
	$(CHECKS_SIM) -f $(2) --top $(3) $(6) > $(4) 2>&1 || { status=$$?; tail -20 $(4); echo "$(1): FAIL, simulator exit $$status"; exit 1; }
	@grep -E '^(xprop|scan): |^  ' $(4) || true
	@grep -qE '^$(5)' $(4) || { echo "$(1): FAIL, no '$(5)' line in $(4)"; exit 1; }
	@echo "$(1): $$(grep -E '^$(5)' $(4))"
endef

# Run a faulted copy, whose bench must run and report its failure
# Arguments: name, file list, top, log, pass line, extra options
define checks_run_fault
	@echo "$(1): simulating the faulted copy, which must fail, log in $(4)"
	@if $(CHECKS_SIM) -f $(2) --top $(3) $(6) > $(4) 2>&1; then \
	  grep -E '^(xprop|scan): |^  ' $(4) || true; \
	  echo "$(1): FAIL, the simulator exited 0 on a faulted copy"; exit 1; \
	fi
	@grep -qE '^$(subst PASS,FAIL,$(5))' $(4) || { tail -20 $(4); echo "$(1): FAIL, the bench did not run to its verdict"; exit 1; }
	@grep -E '^  |^$(subst PASS,FAIL,$(5))' $(4) | head -12
	@echo "$(1): PASS, the check failed on the faulted copy as it must"
endef

# Four-state reset check on the RTL
XPROP_BUILD := $(CHECKS_BUILD)/xprop
XPROP_BENCH := tests/xprop/iq_xprop_tb.sv
XPROP_RTL := $(sort $(wildcard rtl/*.v))

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl: $(XPROP_BENCH) $(XPROP_RTL)
	@mkdir -p $(XPROP_BUILD)/rtl
	printf '%s\n' $(abspath $(XPROP_BENCH) $(XPROP_RTL)) $(CHECKS_SEQ_CELLS) > $(XPROP_BUILD)/rtl/files.f
	$(call checks_run,check-xprop-rtl,$(XPROP_BUILD)/rtl/files.f,iq_xprop_tb,$(XPROP_BUILD)/rtl/xprop.log,XPROP PASS,)

# The same with every slice replaced by its synthesized netlist
check-xprop-netlist: $(XPROP_BENCH) $(XPROP_RTL) $(CHECKS_SLICE_SYNTH)
	@mkdir -p $(XPROP_BUILD)/netlist
	$(CHECKS_RVT) $(CHECKS_SLICE_SYNTH) > $(XPROP_BUILD)/netlist/iq_slice.v
	printf '%s\n' $(abspath $(XPROP_BENCH) $(filter-out rtl/iq_slice.v,$(XPROP_RTL)) $(XPROP_BUILD)/netlist/iq_slice.v) \
	  $(CHECKS_CELLS) > $(XPROP_BUILD)/netlist/files.f
	$(call checks_run,check-xprop-netlist,$(XPROP_BUILD)/netlist/files.f,iq_xprop_tb,$(XPROP_BUILD)/netlist/xprop.log,XPROP PASS,-nospecify)

# A lane FIFO whose credit flop keeps no reset
check-xprop-fault: $(XPROP_BENCH) $(XPROP_RTL) tests/cases/xprop_credit_reset.patch
	rm -rf $(XPROP_BUILD)/fault
	mkdir -p $(XPROP_BUILD)/fault
	cp -r rtl $(XPROP_BUILD)/fault/rtl
	patch -s -p0 -d $(XPROP_BUILD)/fault < tests/cases/xprop_credit_reset.patch
	printf '%s\n' $(abspath $(XPROP_BENCH)) $$(realpath $(XPROP_BUILD)/fault/rtl/*.v) $(CHECKS_SEQ_CELLS) > $(XPROP_BUILD)/fault/files.f
	$(call checks_run_fault,check-xprop-fault,$(XPROP_BUILD)/fault/files.f,iq_xprop_tb,$(XPROP_BUILD)/fault/xprop.log,XPROP PASS,)

# Scan shift of the slice
# The latest stitched database of the slice flow is taken, from global
# placement on, and its chains are traced in the netlist written from it.
SCAN_BENCH := tests/scan/iq_scan_tb.sv
SCAN_TRACE := python3 -B tests/scan/trace_chains.py
SCAN_SLICE_BUILD := $(CHECKS_BUILD)/scan/slice
SCAN_SLICE_ODB ?= $(lastword $(wildcard $(CHECKS_SLICE_RESULTS)/3_3_place_gp.odb $(CHECKS_SLICE_RESULTS)/6_final.odb))
SCAN_SLICE_CHAIN_LIST ?= $(CHECKS_SLICE_RESULTS)/scan_chains.txt

$(SCAN_SLICE_BUILD)/iq_slice.v: $(SCAN_SLICE_ODB) tests/scan/write_netlist.tcl
	@test -n "$(SCAN_SLICE_ODB)" || { echo "check-scan-slice: FAIL, no stitched slice database in $(CHECKS_SLICE_RESULTS)"; exit 1; }
	@mkdir -p $(SCAN_SLICE_BUILD)
	@echo "check-scan-slice: netlist from $(SCAN_SLICE_ODB)"
	SCAN_ODB=$(SCAN_SLICE_ODB) SCAN_NETLIST=$@.raw $(CHECKS_LAYOUT) tests/scan/write_netlist.tcl > $(SCAN_SLICE_BUILD)/write_netlist.log 2>&1 \
	  || { tail $(SCAN_SLICE_BUILD)/write_netlist.log; exit 1; }
	$(CHECKS_RVT) $@.raw > $@.tmp
	mv $@.tmp $@

$(SCAN_SLICE_BUILD)/chains.svh: $(SCAN_SLICE_BUILD)/iq_slice.v tests/scan/trace_chains.py
	$(SCAN_TRACE) $(SCAN_SLICE_BUILD)/iq_slice.v --top iq_slice --chains 0-3 \
	  $(if $(wildcard $(SCAN_SLICE_CHAIN_LIST)),--chain-list $(SCAN_SLICE_CHAIN_LIST)) --header $@

check-scan-slice: $(SCAN_BENCH) $(SCAN_SLICE_BUILD)/chains.svh
	printf '%s\n' $(abspath $(SCAN_BENCH) $(SCAN_SLICE_BUILD)/iq_slice.v) $(CHECKS_CELLS) > $(SCAN_SLICE_BUILD)/files.f
	$(call checks_run,check-scan-slice,$(SCAN_SLICE_BUILD)/files.f,iq_scan_tb,$(SCAN_SLICE_BUILD)/scan.log,SCAN PASS,-nospecify -I $(SCAN_SLICE_BUILD))

# A copy with one link of chain 1 tied low, shifted against the good chain table
check-scan-slice-fault: $(SCAN_BENCH) $(SCAN_SLICE_BUILD)/chains.svh tests/cases/scan_cut_link.py
	@mkdir -p $(SCAN_SLICE_BUILD)/fault
	python3 -B tests/cases/scan_cut_link.py $(SCAN_SLICE_BUILD)/iq_slice.v $(SCAN_SLICE_BUILD)/fault/iq_slice.v \
	  --top iq_slice --chain 1 --position 100
	cp $(SCAN_SLICE_BUILD)/chains.svh $(SCAN_SLICE_BUILD)/fault/chains.svh
	printf '%s\n' $(abspath $(SCAN_BENCH) $(SCAN_SLICE_BUILD)/fault/iq_slice.v) $(CHECKS_CELLS) > $(SCAN_SLICE_BUILD)/fault/files.f
	$(call checks_run_fault,check-scan-slice-fault,$(SCAN_SLICE_BUILD)/fault/files.f,iq_scan_tb,$(SCAN_SLICE_BUILD)/fault/scan.log,SCAN PASS,-nospecify -I $(SCAN_SLICE_BUILD)/fault)

# Scan shift of the top, through the slices' chains
SCAN_TOP_BUILD := $(CHECKS_BUILD)/scan/top
SCAN_TOP_ODB ?= $(lastword $(wildcard $(CHECKS_TOP_RESULTS)/3_3_place_gp.odb $(CHECKS_TOP_RESULTS)/6_final.odb))

$(SCAN_TOP_BUILD)/iq_top.v: $(SCAN_TOP_ODB) tests/scan/write_netlist.tcl
	@test -n "$(SCAN_TOP_ODB)" || { echo "check-scan-top: FAIL, the top's stitched netlist is missing:" \
	  "no 3_3_place_gp.odb or 6_final.odb in $(CHECKS_TOP_RESULTS); run the top flow through global placement"; exit 1; }
	@mkdir -p $(SCAN_TOP_BUILD)
	@echo "check-scan-top: netlist from $(SCAN_TOP_ODB)"
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_NETLIST=$@.raw $(CHECKS_LAYOUT) tests/scan/write_netlist.tcl > $(SCAN_TOP_BUILD)/write_netlist.log 2>&1 \
	  || { tail $(SCAN_TOP_BUILD)/write_netlist.log; exit 1; }
	$(CHECKS_RVT) $@.raw > $@.tmp
	mv $@.tmp $@

$(SCAN_TOP_BUILD)/chains.svh: $(SCAN_TOP_BUILD)/iq_top.v $(SCAN_SLICE_BUILD)/iq_slice.v tests/scan/trace_chains.py
	$(SCAN_TRACE) $(SCAN_TOP_BUILD)/iq_top.v $(SCAN_SLICE_BUILD)/iq_slice.v --top iq_top --chains 0-40 --header $@

check-scan-top: $(SCAN_BENCH) $(SCAN_TOP_BUILD)/chains.svh
	printf '%s\n' $(abspath $(SCAN_BENCH) $(SCAN_TOP_BUILD)/iq_top.v $(SCAN_SLICE_BUILD)/iq_slice.v) $(CHECKS_CELLS) > $(SCAN_TOP_BUILD)/files.f
	$(call checks_run,check-scan-top,$(SCAN_TOP_BUILD)/files.f,iq_scan_tb,$(SCAN_TOP_BUILD)/scan.log,SCAN PASS,-nospecify -DSCAN_TOP_LEVEL -I $(SCAN_TOP_BUILD))

# A copy with one link of the top's chain 32 tied low
check-scan-top-fault: $(SCAN_BENCH) $(SCAN_TOP_BUILD)/chains.svh tests/cases/scan_cut_link.py
	@mkdir -p $(SCAN_TOP_BUILD)/fault
	python3 -B tests/cases/scan_cut_link.py $(SCAN_TOP_BUILD)/iq_top.v $(SCAN_TOP_BUILD)/fault/iq_top.v \
	  --top iq_top --chain 32 --position 10
	cp $(SCAN_TOP_BUILD)/chains.svh $(SCAN_TOP_BUILD)/fault/chains.svh
	printf '%s\n' $(abspath $(SCAN_BENCH) $(SCAN_TOP_BUILD)/fault/iq_top.v $(SCAN_SLICE_BUILD)/iq_slice.v) $(CHECKS_CELLS) \
	  > $(SCAN_TOP_BUILD)/fault/files.f
	$(call checks_run_fault,check-scan-top-fault,$(SCAN_TOP_BUILD)/fault/files.f,iq_scan_tb,$(SCAN_TOP_BUILD)/fault/scan.log,SCAN PASS,-nospecify -DSCAN_TOP_LEVEL -I $(SCAN_TOP_BUILD)/fault)

# Activity of the virus and workload runs for power
ACTIVITY_DIR ?= build/handoff$(G)/activity
ACTIVITY_BUILD := $(CHECKS_BUILD)/activity
ACTIVITY_RUNS := virus workload
ACTIVITY_FILES := tests/activity/iq_activity_tb.sv model/iq_model.sv tb/iq_tb.sv $(sort $(wildcard rtl/*.v))

# Give the grade's period only where it is not the bench's own 1.176 ns, so
# that the 850 MHz grade's runs keep the command they had
ACTIVITY_PERIOD = $(if $(G), +period_ns=$(BENCH_PERIOD_NS))

activity: $(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY_DIR)/$(run).vcd)

$(ACTIVITY_BUILD)/files.f: $(ACTIVITY_FILES)
	@mkdir -p $(ACTIVITY_BUILD)
	@for file in $(ACTIVITY_FILES); do test -f $$file || { echo "activity: FAIL, $$file is missing"; exit 1; }; done
	printf '%s\n' $(abspath $(ACTIVITY_FILES)) $(CHECKS_SEQ_CELLS) > $@

# The bench must pass, or its activity is not the run it claims to be
$(ACTIVITY_DIR)/%.vcd: $(ACTIVITY_BUILD)/files.f
	@mkdir -p $(ACTIVITY_DIR)
	@echo "activity: run $* with the dump of dut into $@"
	$(CHECKS_SIM) -f $(ACTIVITY_BUILD)/files.f --top iq_activity_tb +test=$*$(ACTIVITY_PERIOD) +vcd=$(abspath $@.tmp) \
	  > $(ACTIVITY_BUILD)/$*.log 2>&1 || { rm -f $@.tmp; tail -20 $(ACTIVITY_BUILD)/$*.log; echo "activity: FAIL, run $* ended badly"; exit 1; }
	@grep '^FIGURE' $(ACTIVITY_BUILD)/$*.log || true
	@grep -qx 'BENCH PASS' $(ACTIVITY_BUILD)/$*.log || { rm -f $@.tmp; tail -20 $(ACTIVITY_BUILD)/$*.log; echo "activity: FAIL, run $* did not pass"; exit 1; }
	@test -s $@.tmp || { echo "activity: FAIL, run $* wrote no dump"; exit 1; }
	mv $@.tmp $@
	@echo "activity: $@ written, $$(du -h $@ | cut -f1)"
