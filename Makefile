# Perch-IQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

FLOW_HOME ?= /opt/orfs/flow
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

SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-flow ci-early signoff signoff-slice signoff-top signoff-checks handoff model lock

# Function checks of both levels
ci-function:
	@echo "ci: lock, design, bench, coverage and mutants of the slice"
	signoff run signoff/iq_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/slice-function
	@echo "ci: lock, design, bench, coverage and mutants of the top"
	signoff run signoff/iq_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/top-function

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
	signoff run signoff/iq_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/iq_slice

signoff-top: signoff-slice top-final
	@echo "signoff: top"
	signoff run signoff/iq_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/iq_top

# The project's own checks of what sign-off does not measure
signoff-checks: signoff-top
	@echo "signoff: own checks"
	$(MAKE) --no-print-directory -k check-xprop check-scan-slice check-scan-top top-check \
	  check-flat check-clock check-ir-sum ir-maps activity

signoff: signoff-checks

# Hand-off views of both levels, from the signed-off layouts
HANDOFF := build/handoff
SLICE_SIGNOFF_OUT := build/signoff/iq_slice
TOP_SIGNOFF_OUT := build/signoff/iq_top

handoff: signoff-top activity ir-maps
	@echo "handoff: collecting views in $(HANDOFF)"
	mkdir -p $(HANDOFF)/iq_slice $(HANDOFF)/iq_top
	cp build/iq_slice/flow/results/asap7/iq_slice/base/6_final.gds $(HANDOFF)/iq_slice/iq_slice.gds
	cp build/iq_slice/views/iq_slice.lef build/iq_slice/views/iq_slice_*.lib $(HANDOFF)/iq_slice/
	cp $(SLICE_SIGNOFF_OUT)/layout/final.v $(HANDOFF)/iq_slice/iq_slice.v
	for corner in SS TT FF; do cp $(SLICE_SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/iq_slice/iq_slice_$$corner.spef; done
	cp constraints/iq_slice.sdc constraints/iq_slice_func.sdc constraints/iq_slice_shift.sdc $(HANDOFF)/iq_slice/
	cp build/iq_top/results/asap7/iq_top/base/6_final.gds $(HANDOFF)/iq_top/iq_top.gds
	cp $(TOP_SIGNOFF_OUT)/layout/final.v $(HANDOFF)/iq_top/iq_top.v
	for corner in SS TT FF; do cp $(TOP_SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/iq_top/iq_top_$$corner.spef; done
	cp constraints/iq_top.sdc constraints/iq_top_func.sdc constraints/iq_top_shift.sdc $(HANDOFF)/iq_top/
	@echo "handoff: done"

# Replay models, outside CI
model:
	$(MAKE) -C murphi BUILD=$(CURDIR)/build/murphi

lock:
	signoff lock
