# Perch-IQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

export FLOW_HOME ?= /opt/orfs/flow
comma := ,
space := $(subst ,, )

# Speed grade
# GRADE chooses the functional clock: 850 (1.176 ns, the default) or 900
# (1.111 ns). Each grade has its own constraints, layout settings, sign-off
# configurations and build folders, whose names end in G; the 850 MHz grade
# keeps the names it had.
GRADE ?= 850
ifeq ($(GRADE),850)
G :=
else ifeq ($(GRADE),900)
G := _900
else
$(error GRADE is 850 or 900, not $(GRADE))
endif

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone for a changed input and never for a newer date alone.
STAMPS := build/stamps$(G)
content_stamp = $(shell mkdir -p $(STAMPS) && sha256sum $(2) > $(STAMPS)/$(1).new && \
  { cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1); } && \
  echo $(STAMPS)/$(1))

include tools/sim.mk
include tools/bench_checks.mk
include tools/bench_carry.mk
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

.PHONY: ci ci-function ci-grade ci-flow ci-early signoff signoff-slice signoff-top signoff-checks signoff-power-fast signoff-power-typical handoff model lock

# Function checks of both levels
ci-function:
	@echo "ci: lock, design, bench, coverage and mutants of the slice"
	signoff run signoff/iq_slice$(G).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/slice-function$(G)
	@echo "ci: lock, design, bench, coverage and mutants of the top"
	signoff run signoff/iq_top$(G).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/top-function$(G)

# Slice through global placement, and its equivalence with the RTL
ci-flow: slice-place-check slice-equivalence

# Constraints of both levels before routing
ci-early: slice-place-check top-synth
	@echo "ci: early checks of the slice"
	signoff run signoff/iq_slice$(G).toml --early $(SLICE_BUILD)/iq_slice_placed.def -j $(SIGNOFF_JOBS) --out build/ci/slice-early$(G)
	@echo "ci: early checks of the top"
	signoff run signoff/iq_top$(G).toml --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) --out build/ci/top-early$(G)

# The 900 MHz grade's configurations: lock, design and the bench at 1.111 ns
ci-grade:
	@echo "ci: lock, design and bench of the 900 MHz grade's slice"
	signoff run signoff/iq_slice_900.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/slice-function_900
	@echo "ci: lock, design and bench of the 900 MHz grade's top"
	signoff run signoff/iq_top_900.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/top-function_900

ci: ci-function ci-grade ci-flow ci-early
	@echo "ci: every check passed"

# Whole sign-off runs, one at a time, from a clean checkout to GDS
signoff-slice: slice-views
	@echo "signoff: slice"
	signoff run signoff/iq_slice$(G).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/iq_slice$(G)

signoff-top: signoff-slice top-final
	@echo "signoff: top"
	signoff run signoff/iq_top$(G).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/iq_top$(G)

# Virus power and drop at the fast corner, the highest supply of the three
# The sign-off runs take the typical corner. These runs repeat power and drop
# at FF (0.77 V) on the layouts that the sign-off runs leave, and build
# nothing. The top's configuration is written here, with each slice at the
# power of the slice's FF run.
SIGNOFF_FAST := build/signoff-power-fast$(G)
SLICE_POWER_MW = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  assert report["checks"]["power"]["status"] == "pass", "the power check did not pass"; \
  print(report["figures"]["power_mw"])'

signoff-power-fast:
	@echo "signoff: virus power and drop of the slice at FF"
	signoff run signoff/iq_slice$(G)_power_fast.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FAST)/iq_slice
	@power=$$($(SLICE_POWER_MW) $(SIGNOFF_FAST)/iq_slice/report.json) || { \
	  echo "signoff-power-fast: FAIL, no slice power in $(SIGNOFF_FAST)/iq_slice/report.json"; exit 1; }; \
	printf '%s\n' "# Written by make signoff-power-fast from the slice's FF run" \
	  'include = "signoff/iq_top$(G)_power_fast.toml"' '' '[power]' "macro_mw.iq_slice = $$power" \
	  > $(SIGNOFF_FAST)/iq_top$(G)_power_fast.toml; \
	echo "signoff-power-fast: each slice counts with $$power mW"
	@echo "signoff: virus power and drop of the top at FF"
	signoff run $(SIGNOFF_FAST)/iq_top$(G)_power_fast.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FAST)/iq_top
	$(MAKE) --no-print-directory check-ir-sum LEVELS_SLICE_SIGNOFF=$(SIGNOFF_FAST)/iq_slice \
	  LEVELS_TOP_SIGNOFF=$(SIGNOFF_FAST)/iq_top IR_DIR=$(LEVELS_BUILD)/ir-fast IR_SUPPLY=0.77

# Virus power and drop of the top at TT with each slice at its own run's power
# The top's whole run counts a slice's power only from a slice run that
# passed or is open, and counts 0 mW after a failed one. This run repeats the
# top's power and drop with the figure of the slice's whole run, whatever its
# verdict, and builds nothing.
SIGNOFF_TYPICAL := build/signoff-power-typical$(G)

signoff-power-typical:
	@mkdir -p $(SIGNOFF_TYPICAL)
	@power=$$($(SLICE_POWER_MW) build/signoff/iq_slice$(G)/report.json) || { \
	  echo "signoff-power-typical: FAIL, no slice power in build/signoff/iq_slice$(G)/report.json"; exit 1; }; \
	printf '%s\n' "# Written by make signoff-power-typical from the slice's whole run" \
	  'include = "signoff/iq_top$(G).toml"' 'name = "iq_top$(G)_power_typical"' '' '[power]' \
	  "macro_mw.iq_slice = $$power" > $(SIGNOFF_TYPICAL)/iq_top$(G)_power_typical.toml; \
	echo "signoff-power-typical: each slice counts with $$power mW"
	signoff run $(SIGNOFF_TYPICAL)/iq_top$(G)_power_typical.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_TYPICAL)/iq_top
	$(MAKE) --no-print-directory check-ir-sum LEVELS_TOP_SIGNOFF=$(SIGNOFF_TYPICAL)/iq_top IR_DIR=$(LEVELS_BUILD)/ir-typical

# The project's own checks of what sign-off does not measure
# The bench and its faulted copies run at the grade's period. The formal
# proofs count clock edges, not time, so they run in the 850 MHz grade's list
# alone.
SIGNOFF_FORMAL := $(if $(G),,check-formal check-formal-fault)

signoff-checks: signoff-top
	@echo "signoff: own checks"
	$(MAKE) --no-print-directory -k bench-four-state check-bench-fault bench-carry-mutant bench-carry-lag-fault check-xprop \
	  check-scan-slice check-scan-top top-check check-flat check-clock check-ir-sum ir-maps activity \
	  check-handoff-sdc check-handoff-sdc-fault $(SIGNOFF_FORMAL) signoff-power-fast

# Both levels' sign-off runs, then the project's own checks; make goes on
# past a failed check so that every one is reported
signoff:
	$(MAKE) --no-print-directory -k signoff-checks

# Grade of the top's checks
# scripts/check_top.py takes its files and insertion limit from GRADE in the
# environment, since top-check and top-check-final name none of them.
export GRADE

# Diagnosis of a top layout
# Tables of the cells that each stage inserted, by kind and net class, the
# wire estimates of the longest nets at placement and global route, the hold
# buffers by register group, and the global-route congestion by region with
# its picture. TOP_BUILD names the layout.
TOP_DIAGNOSIS = $(TOP_BUILD)/diagnosis
TOP_DIAGNOSIS_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_2_route 6_final
SLICE_SIZE_UM = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_VIEWS)/iq_slice.lef)
TOP_DIE_UM = $(shell awk '$$1 == "DIEAREA" {print $$7 / 1000, $$8 / 1000; exit}' $(TOP_BUILD)/iq_top_final.def)

.PHONY: top-diagnose
top-diagnose:
	rm -rf $(TOP_DIAGNOSIS)
	mkdir -p $(TOP_DIAGNOSIS)
	for stage in $(TOP_DIAGNOSIS_STAGES); do \
	  $(TOP_ORFS) run RUN_SCRIPT=scripts/dump_layout.tcl RUN_LOG_NAME_STEM=dump_$$stage \
	    DUMP_DB=$(abspath $(TOP_RESULTS))/$$stage.odb DUMP_DIR=$(abspath $(TOP_DIAGNOSIS))/$$stage \
	    DUMP_GUIDES=$$(test $$stage = 5_1_grt && echo 1 || echo 0) > /dev/null; \
	done
	$(TOP_ORFS) run RUN_SCRIPT=scripts/diagnose_rc.tcl RUN_LOG_NAME_STEM=diagnose_rc \
	  DUMP_DB=$(abspath $(TOP_RESULTS))/5_1_grt.odb DUMP_DIR=$(abspath $(TOP_DIAGNOSIS))/rc > /dev/null
	$(TOP_ORFS) run RUN_SCRIPT=scripts/diagnose_hold.tcl RUN_LOG_NAME_STEM=diagnose_hold \
	  TOP_STAGE=6_final DUMP_DIR=$(abspath $(TOP_DIAGNOSIS))/hold > /dev/null
	python3 -B scripts/diagnose_top.py $(TOP_DIAGNOSIS) --spef $(TOP_DIAGNOSIS)/rc \
	  --hold $(TOP_DIAGNOSIS)/hold/hold.tsv > $(TOP_DIAGNOSIS)/report.md
	for report in congestion congestion_post_recover_power congestion_final; do \
	  test -f $(TOP_BUILD)/reports/asap7/iq_top/base/$$report.rpt || continue; \
	  echo "$$report:" >> $(TOP_DIAGNOSIS)/report.md; \
	  python3 -B scripts/congestion_map.py $(TOP_BUILD)/reports/asap7/iq_top/base/$$report.rpt \
	    $(TOP_DIAGNOSIS)/5_1_grt/insts.tsv --lef-size $(SLICE_SIZE_UM) --die $(TOP_DIE_UM) \
	    --png $(TOP_DIAGNOSIS)/$$report.png >> $(TOP_DIAGNOSIS)/report.md; \
	done
	@echo "top-diagnose: wrote $(TOP_DIAGNOSIS)/report.md"

# Pictures of the final top layout and of its global-route congestion
# They are committed in doc/images, written from the build by this target.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: pictures
pictures:
	$(PICTURE_PYTHON) scripts/layout_picture.py --gds $(TOP_RESULTS)/6_final.gds --png doc/images/iq_top$(G).png \
	  --show "40 60 70 90"
	cp $(TOP_DIAGNOSIS)/congestion.png doc/images/congestion_top$(G)_first.png
	cp $(TOP_DIAGNOSIS)/congestion_final.png doc/images/congestion_top$(G)_final.png

# Release 1.0's RTL through the same layout scripts, judged at the flow's
# extraction: flat setup and hold of both modes, and the flat clock at SS and
# FF, with the slice's flow extraction beside it
RTL10_RESULTS = $(TOP_RTL10_BUILD)/results/asap7/iq_top/base

.PHONY: check-rtl10
check-rtl10: top-rtl10
	$(MAKE) --no-print-directory check-flat check-clock LEVELS_BUILD=$(TOP_RTL10_BUILD)/checks$(G) \
	  LEVELS_TOP_NETLIST=$(RTL10_RESULTS)/6_final.v LEVELS_TOP_SPEF=$(RTL10_RESULTS)/6_final.spef \
	  LEVELS_SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v LEVELS_SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef

# Hand-off views of both levels
# The target takes the layouts and sign-off runs that make signoff leaves and
# does not run them again. It stops on any file that is missing or empty, and
# lists each file with its size, hash and the commit checked out.
HANDOFF := build/handoff$(G)
HANDOFF_CORNERS := slow typical fast
HANDOFF_PARASITICS := SS TT FF
HANDOFF_LEVELS := iq_slice iq_top
HANDOFF_GRADE = '$(GRADE) MHz, clk $(BENCH_PERIOD_NS) ns'

# Name in the hand-off and source of each file of a level
# Arguments: level, layout results, views, sign-off output
# The constraints of each mode go out resolved, one file for each corner of
# the parasitics, with every port budget counting from the register that
# sign-off picked at that corner, so that they read without the sign-off
# command. The layout's own file is not handed off.
handoff_level = $(1)/$(1).gds=$(2)/6_final.gds $(1)/$(1).lef=$(3)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(3)/$(1)_$(corner).lib) \
  $(1)/$(1).v=$(4)/layout/final.v \
  $(foreach corner,$(HANDOFF_PARASITICS),$(1)/$(1)_$(corner).spef=$(4)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
    $(1)/$(1)_$(mode)_$(corner).sdc=$(HANDOFF_SDC)/$(1)_$(mode)_$(corner).sdc))

HANDOFF_FILES = $(call handoff_level,iq_slice,$(SLICE_RESULTS),$(SLICE_VIEWS),$(SLICE_SIGNOFF)) \
  $(call handoff_level,iq_top,$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_SIGNOFF)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach rail,VDD VSS,ir/$(level)_$(rail).png=$(IR_MAPS)/$(level)_$(rail).png)) \
  $(foreach run,$(ACTIVITY_RUNS),activity/$(run).vcd=$(ACTIVITY_DIR)/$(run).vcd)
HANDOFF_NAMES = $(foreach file,$(HANDOFF_FILES),$(firstword $(subst =, ,$(file))))

handoff: top-views activity ir-maps handoff-sdc
	@echo "handoff: collecting $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
	python3 -B scripts/handoff.py collect $(HANDOFF) --grade $(HANDOFF_GRADE) $(HANDOFF_FILES)

# Replay models, outside CI
model:
	$(MAKE) -C murphi BUILD=$(CURDIR)/build/murphi

lock:
	signoff lock
