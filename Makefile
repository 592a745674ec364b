# Perch-IQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

export FLOW_HOME ?= /opt/orfs/flow
comma := ,
space := $(subst ,, )

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone for a changed input and never for a newer date alone.
STAMPS := build/stamps
content_stamp = $(shell mkdir -p $(STAMPS) && sha256sum $(2) > $(STAMPS)/$(1).new && \
  { cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1); } && \
  echo $(STAMPS)/$(1))

include tools/sim.mk
include tools/flow.mk
include tools/flow_top.mk
include tools/checks.mk
include tools/levels.mk
include tools/handoff.mk
include tests/formal/formal.mk

SIGNOFF_JOBS ?= 8

# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv after a change that
# moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: ci ci-function ci-flow ci-early signoff signoff-slice signoff-top signoff-checks signoff-power-fast handoff model lock

# Function checks of both levels
ci-function:
	@echo "ci: lock, design, bench, coverage and mutants of the slice"
	signoff run signoff/iq_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/slice-function
	@echo "ci: lock, design, bench, coverage and mutants of the top"
	signoff run signoff/iq_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/top-function
	$(MAKE) --no-print-directory signoff-repaired SIGNOFF_REPAIRED=build/ci/repaired

# Slice through global placement, and its equivalence with the RTL
ci-flow: slice-place-check slice-equivalence

# Constraints of both levels before routing
ci-early: slice-place-check top-synth
	@echo "ci: early checks of the slice"
	signoff run signoff/iq_slice.toml --early $(SLICE_BUILD)/iq_slice_placed.def -j $(SIGNOFF_JOBS) --out build/ci/slice-early
	@echo "ci: early checks of the top"
	signoff run signoff/iq_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) --out build/ci/top-early

ci: ci-function ci-flow ci-early
	@echo "ci: every check passed"

# Whole sign-off runs, one at a time, from a clean checkout to GDS
signoff-slice: slice-views
	@echo "signoff: slice"
	signoff run signoff/iq_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/iq_slice

signoff-top: signoff-slice top-final
	@echo "signoff: top"
	signoff run signoff/iq_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/iq_top

# Virus power and drop at the fast corner, the highest supply of the three
# The sign-off runs take the typical corner. These runs repeat power and drop
# at FF (0.77 V) on the layouts that the sign-off runs leave, and build
# nothing. The top's configuration is written here, with each slice at the
# power of the slice's FF run.
SIGNOFF_FAST := build/signoff-power-fast
SLICE_POWER_MW = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  assert report["checks"]["power"]["status"] == "pass", "the power check did not pass"; \
  print(report["figures"]["power_mw"])'

signoff-power-fast:
	@echo "signoff: virus power and drop of the slice at FF"
	signoff run signoff/iq_slice_power_fast.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FAST)/iq_slice
	@power=$$($(SLICE_POWER_MW) $(SIGNOFF_FAST)/iq_slice/report.json) || { \
	  echo "signoff-power-fast: FAIL, no slice power in $(SIGNOFF_FAST)/iq_slice/report.json"; exit 1; }; \
	printf '%s\n' "# Written by make signoff-power-fast from the slice's FF run" \
	  'include = "signoff/iq_top_power_fast.toml"' '' '[power]' "macro_mw.iq_slice = $$power" \
	  > $(SIGNOFF_FAST)/iq_top_power_fast.toml; \
	echo "signoff-power-fast: each slice counts with $$power mW"
	@echo "signoff: virus power and drop of the top at FF"
	signoff run $(SIGNOFF_FAST)/iq_top_power_fast.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FAST)/iq_top
	$(MAKE) --no-print-directory check-ir-sum LEVELS_SLICE_SIGNOFF=$(SIGNOFF_FAST)/iq_slice \
	  LEVELS_TOP_SIGNOFF=$(SIGNOFF_FAST)/iq_top IR_DIR=build/checks/ir-fast IR_SUPPLY=0.77

# The project's own checks of what sign-off does not measure
signoff-checks: signoff-top
	@echo "signoff: own checks"
	$(MAKE) --no-print-directory -k bench-four-state check-xprop check-scan-slice check-scan-top top-check \
	  check-flat check-clock check-ir-sum ir-maps activity check-handoff-sdc check-handoff-sdc-fault \
	  check-formal check-formal-fault check-eco-bench signoff-repaired signoff-power-fast

# The release is the top with the slave's ECO, signed off after the base
# runs. The base runs keep the slave's fault open, so make goes on past them.
signoff:
	$(MAKE) --no-print-directory -k signoff-checks signoff-eco signoff-eco-checks

# Staged repair of the counter slave
# The repair is held as a patch until a layout takes it, and the bench runs
# on a patched copy of the RTL to show it.
ECO_BUILD := build/eco
ECO_SLAVE := $(ECO_BUILD)/rtl/iq_ahb_slave.v

$(ECO_SLAVE): rtl/iq_ahb_slave.v eco/iq_ahb_slave_write_reset.patch
	@mkdir -p $(dir $@)
	patch -s -F 0 -r - -o - rtl/iq_ahb_slave.v < eco/iq_ahb_slave_write_reset.patch > $@

# Design files that name the repaired slave in place of the committed one
ECO_DESIGNS := $(ECO_BUILD)/design.json $(ECO_BUILD)/iq_slice.json

$(ECO_BUILD)/design.json: design.json
$(ECO_BUILD)/iq_slice.json: designs/iq_slice.json
$(ECO_DESIGNS):
	@mkdir -p $(dir $@)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); assert text.count(sys.argv[2]) == 1; \
	  open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3]))' $< rtl/iq_ahb_slave.v $(ECO_SLAVE) $@

# Function checks of both levels on the repaired slave: the committed
# slave fails run reset_write, which stops coverage and mutants there
SIGNOFF_REPAIRED := build/signoff-repaired

.PHONY: signoff-repaired
signoff-repaired: $(ECO_SLAVE) $(ECO_DESIGNS)
	@echo "signoff: function checks of the slice with the repaired slave"
	signoff run signoff/iq_slice_repaired.toml --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  -D design=$(ECO_BUILD)/iq_slice.json --out $(SIGNOFF_REPAIRED)/iq_slice
	@echo "signoff: function checks of the top with the repaired slave"
	signoff run signoff/iq_top_repaired.toml --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  -D design=$(ECO_BUILD)/design.json --out $(SIGNOFF_REPAIRED)/iq_top

# Sign-off of the repair as an ECO on the routed top
# The slice's layout is unchanged, and it is run whole on the repaired
# design, so that the top's levels check finds a run on the same RTL.
SIGNOFF_ECO := build/signoff-eco

.PHONY: signoff-eco signoff-eco-checks
signoff-eco: top-slave-eco $(ECO_DESIGNS)
	@echo "signoff: slice on the repaired design"
	signoff run signoff/iq_slice_repaired.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  -D design=$(ECO_BUILD)/iq_slice.json --out $(SIGNOFF_ECO)/iq_slice
	@echo "signoff: top with the slave's ECO"
	signoff run signoff/iq_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  -D design=$(ECO_BUILD)/design.json -D top_synth=$(TOP_ECO_NETLIST) -D top_def=$(TOP_ECO_DEF) \
	  -D top_gds=$(TOP_ECO_RESULTS)/6_final.gds -D slice_run=$(SIGNOFF_ECO)/iq_slice --out $(SIGNOFF_ECO)/iq_top

# Flat timing, clock and drop sum of the ECO's layouts
signoff-eco-checks:
	$(MAKE) --no-print-directory -k check-flat check-clock check-ir-sum LEVELS_BUILD=build/checks-eco \
	  LEVELS_SLICE_SIGNOFF=$(SIGNOFF_ECO)/iq_slice LEVELS_TOP_SIGNOFF=$(SIGNOFF_ECO)/iq_top

.PHONY: check-eco-bench
check-eco-bench: $(ECO_SLAVE)
	@echo "check-eco-bench: every run with the repaired slave"
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/bench \
	  BENCH_SOURCES="model/iq_model.sv tb/iq_tb.sv $(filter-out rtl/iq_ahb_slave.v,$(sort $(wildcard rtl/*.v))) $(ECO_SLAVE)"

# Hand-off views of both levels
# The target takes the layouts and sign-off runs that make signoff leaves and
# does not run them again. It stops on any file that is missing or empty, and
# lists each file with its size, hash and the commit checked out.
HANDOFF := build/handoff
SLICE_SIGNOFF_OUT := build/signoff/iq_slice
TOP_SIGNOFF_OUT := build/signoff/iq_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_PARASITICS := SS TT FF
HANDOFF_LEVELS := iq_slice iq_top

# Name in the hand-off and source of each file of a level
# Arguments: level, layout results, views, sign-off output
# The constraints of each mode go out resolved, with every port budget
# counting from a named register, so that they read without the sign-off
# command. The layout's own file is not handed off.
handoff_level = $(1)/$(1).gds=$(2)/6_final.gds $(1)/$(1).lef=$(3)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(3)/$(1)_$(corner).lib) \
  $(1)/$(1).v=$(4)/layout/final.v \
  $(foreach corner,$(HANDOFF_PARASITICS),$(1)/$(1)_$(corner).spef=$(4)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_SDC_MODES),$(1)/$(1)_$(mode).sdc=$(HANDOFF_SDC)/$(1)_$(mode).sdc)

HANDOFF_FILES = $(call handoff_level,iq_slice,$(SLICE_RESULTS),$(SLICE_VIEWS),$(SLICE_SIGNOFF_OUT)) \
  $(call handoff_level,iq_top,$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_SIGNOFF_OUT)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach rail,VDD VSS,ir/$(level)_$(rail).png=$(IR_MAPS)/$(level)_$(rail).png)) \
  $(foreach run,$(ACTIVITY_RUNS),activity/$(run).vcd=$(ACTIVITY_DIR)/$(run).vcd)
HANDOFF_NAMES = $(foreach file,$(HANDOFF_FILES),$(firstword $(subst =, ,$(file))))

handoff: top-views activity ir-maps handoff-sdc
	@echo "handoff: collecting $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
	python3 -B scripts/handoff.py collect $(HANDOFF) $(HANDOFF_FILES)

# Replay models, outside CI
model:
	$(MAKE) -C murphi BUILD=$(CURDIR)/build/murphi

lock:
	signoff lock
