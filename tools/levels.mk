# Checks across the levels: flat timing, clock insertion, IR-drop sum and maps
#
# Included from the Makefile, whose grade and sign-off folders they read. Run
# from the repository root, for example: make check-flat

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
LEVELS_BUILD ?= build/checks$(G)
LEVELS_THREADS ?= 4

# Sign-off output of each level
LEVELS_SLICE_SIGNOFF ?= $(SLICE_SIGNOFF)
LEVELS_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
LEVELS_SLICE_NETLIST ?= $(LEVELS_SLICE_SIGNOFF)/layout/final.v
LEVELS_TOP_NETLIST ?= $(LEVELS_TOP_SIGNOFF)/layout/final.v
LEVELS_SLICE_SPEF ?= $(LEVELS_SLICE_SIGNOFF)/parasitics/CORNER.spef
LEVELS_TOP_SPEF ?= $(LEVELS_TOP_SIGNOFF)/parasitics/CORNER.spef

# Cells of each corner, every Vt
LEVELS_PLATFORM := $(FLOW_HOME)/platforms/asap7
LEVELS_LEFS := $(addprefix $(LEVELS_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
levels_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(LEVELS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

LEVELS_SLICES := u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7

LEVELS_TIMER = laypnr -exit -no_init -threads $(LEVELS_THREADS)
LEVELS_CHECK = python3 -B scripts/check_flat.py
LEVELS_IR = python3 -B scripts/ir_sum.py

.PHONY: check-flat check-flat-fault check-clock check-clock-fault check-ir-sum check-ir-sum-fault ir-maps
.PHONY: flat-timing levels-checks levels-faults

levels-checks: check-flat check-clock check-ir-sum
levels-faults: check-flat-fault check-clock-fault check-ir-sum-fault

# Run one flat session for a mode and a corner
# Arguments: name, mode, corner, constraints, report folder
define levels_flat
	@echo "$(1): flat timing of $(2) at $(3), reports in $(5)"
	@for file in $(LEVELS_TOP_NETLIST) $(subst CORNER,$(3),$(LEVELS_TOP_SPEF)) \
	    $(LEVELS_SLICE_NETLIST) $(subst CORNER,$(3),$(LEVELS_SLICE_SPEF)) $(4); do \
	  test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; \
	done
	@rm -rf $(5)
	@mkdir -p $(5)
	@echo "$(1): $(LEVELS_TIMER) scripts/flat_timing.tcl > $(5)/flat.log"
	@FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(abspath $(5)) FLAT_TOP=iq_top FLAT_BLOCK=iq_slice \
	FLAT_LEFS="$(LEVELS_LEFS)" FLAT_LIBS="$(call levels_libs,$(3))" FLAT_SDC=$(abspath $(4)) \
	FLAT_TOP_NETLIST=$(abspath $(LEVELS_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(subst CORNER,$(3),$(LEVELS_TOP_SPEF))) \
	FLAT_BLOCK_NETLIST=$(abspath $(LEVELS_SLICE_NETLIST)) FLAT_BLOCK_SPEF=$(abspath $(subst CORNER,$(3),$(LEVELS_SLICE_SPEF))) \
	  $(LEVELS_TIMER) scripts/flat_timing.tcl > $(5)/flat.log 2>&1 \
	  || { grep -E '^flat:|ERROR' $(5)/flat.log | tail -20; echo "$(1): FAIL, the timer stopped on $(2) $(3)"; exit 1; }
	@grep '^flat:' $(5)/flat.log
endef

# Flat timing of both modes at both corners, one session each
FLAT_DIR := $(LEVELS_BUILD)/flat

# The grade's constraints of a level and mode
levels_sdc = constraints/$(1)$(G)_$(2).sdc

flat-timing:
	$(call levels_flat,check-flat,func,SS,$(call levels_sdc,iq_top,func),$(FLAT_DIR)/func/SS)
	$(call levels_flat,check-flat,func,FF,$(call levels_sdc,iq_top,func),$(FLAT_DIR)/func/FF)
	$(call levels_flat,check-flat,shift,SS,$(call levels_sdc,iq_top,shift),$(FLAT_DIR)/shift/SS)
	$(call levels_flat,check-flat,shift,FF,$(call levels_sdc,iq_top,shift),$(FLAT_DIR)/shift/FF)

check-flat: flat-timing
	$(LEVELS_CHECK) slack $(FLAT_DIR) --runs func/SS func/FF shift/SS shift/FF --instances $(LEVELS_SLICES)

# The functional constraints with the core clock at 1,000 ps, and the
# functional SS run with its budgets counted over both levels' registers
check-flat-fault: tests/cases/flat_short_period$(G).sdc tests/cases/flat_levels_reference.py
	$(call levels_flat,check-flat-fault,func,SS,tests/cases/flat_short_period$(G).sdc,$(LEVELS_BUILD)/flat-fault/func/SS)
	@if $(LEVELS_CHECK) slack $(LEVELS_BUILD)/flat-fault --runs func/SS --instances $(LEVELS_SLICES) | tee $(LEVELS_BUILD)/flat-fault/check.log; then \
	  echo "check-flat-fault: FAIL, the check passed a core clock of 1,000 ps"; exit 1; fi
	@grep -q 'func/SS setup slack -' $(LEVELS_BUILD)/flat-fault/check.log || { \
	  echo "check-flat-fault: FAIL, the check failed, but not on setup slack"; exit 1; }
	@test -f $(FLAT_DIR)/func/SS/references.tsv || { \
	  echo "check-flat-fault: FAIL, $(FLAT_DIR)/func/SS/references.tsv is missing; run check-flat first"; exit 1; }
	rm -rf $(LEVELS_BUILD)/flat-fault-levels
	python3 -B tests/cases/flat_levels_reference.py $(FLAT_DIR)/func/SS $(LEVELS_BUILD)/flat-fault-levels/func/SS --clock clk
	@if $(LEVELS_CHECK) slack $(LEVELS_BUILD)/flat-fault-levels --runs func/SS --instances $(LEVELS_SLICES) \
	    | tee $(LEVELS_BUILD)/flat-fault-levels/check.log; then \
	  echo "check-flat-fault: FAIL, the check passed budgets counted over both levels"; exit 1; fi
	@grep -qE 'func/SS: clk budgets count from .*(inside a block instance|nearest their mean)' \
	    $(LEVELS_BUILD)/flat-fault-levels/check.log || { \
	  echo "check-flat-fault: FAIL, the check failed, but not on the budgets' register"; exit 1; }
	@echo "check-flat-fault: PASS, the check failed on the short clock and on the budgets counted over both levels as it must"

# Insertion delay and skew of clk over every flop, from the functional runs
# The insertion limit is the grade's, and the skew limit holds for both.
CLOCK_MAX_INSERTION_PS_850 := 595
CLOCK_MAX_INSERTION_PS_900 := 562
CLOCK_MAX_INSERTION_PS ?= $(CLOCK_MAX_INSERTION_PS_$(GRADE))

check-clock:
	@for corner in SS FF; do \
	  test -f $(FLAT_DIR)/func/$$corner/clock_arrival.tsv || { \
	    echo "check-clock: FAIL, $(FLAT_DIR)/func/$$corner/clock_arrival.tsv is missing; run check-flat first"; exit 1; }; \
	done
	$(LEVELS_CHECK) clock $(FLAT_DIR) --latency-corner SS --skew-corners SS FF --max-latency $(CLOCK_MAX_INSERTION_PS) --max-skew 100 \
	  --levels top $(LEVELS_SLICES)

# The same arrivals with one slice's branch 250 ps late
check-clock-fault: tests/cases/flat_late_branch.py
	@test -f $(FLAT_DIR)/func/SS/clock_arrival.tsv || { echo "check-clock-fault: FAIL, run check-flat first"; exit 1; }
	rm -rf $(LEVELS_BUILD)/clock-fault
	for corner in SS FF; do \
	  mkdir -p $(LEVELS_BUILD)/clock-fault/func/$$corner; \
	  python3 -B tests/cases/flat_late_branch.py $(FLAT_DIR)/func/$$corner/clock_arrival.tsv \
	    $(LEVELS_BUILD)/clock-fault/func/$$corner/clock_arrival.tsv --level u_slice5 --delay 250; \
	done
	@if $(LEVELS_CHECK) clock $(LEVELS_BUILD)/clock-fault --latency-corner SS --skew-corners SS FF --max-latency $(CLOCK_MAX_INSERTION_PS) --max-skew 100 \
	  --levels top $(LEVELS_SLICES) | tee $(LEVELS_BUILD)/clock-fault/check.log; then \
	  echo "check-clock-fault: FAIL, the check passed a branch 250 ps late"; exit 1; fi
	@grep -q 'SS: insertion delay .* over $(CLOCK_MAX_INSERTION_PS) ps' $(LEVELS_BUILD)/clock-fault/check.log || { \
	  echo "check-clock-fault: FAIL, the check did not find the insertion delay over its cap"; exit 1; }
	@echo "check-clock-fault: PASS, the check failed on the late branch as it must"

# IR-drop sum at each slice instance, and the maps of both levels
IR_DIR := $(LEVELS_BUILD)/ir
IR_MAPS ?= build/handoff$(G)/ir
# The supply of the power run's corner: 0.7 V at TT, 0.77 V at FF
IR_SUPPLY ?= 0.7
IR_SUM_OPTIONS = --supply $(IR_SUPPLY) --limit 2.4 --scale 1.25 --scaled-limit 3.0 --block iq_slice

check-ir-sum:
	@mkdir -p $(IR_DIR)
	$(LEVELS_IR) sum --top $(LEVELS_TOP_SIGNOFF) --block-run $(LEVELS_SLICE_SIGNOFF) $(IR_SUM_OPTIONS) \
	  --report $(IR_DIR)/sum.tsv

# The top's drop on VDD made 50 times as deep, enough to put a slice over the limit
IR_FAULT_FACTOR ?= 50

check-ir-sum-fault: tests/cases/ir_scaled_drop.py
	@test -f $(LEVELS_TOP_SIGNOFF)/ir/VDD.voltage.csv || { \
	  echo "check-ir-sum-fault: FAIL, $(LEVELS_TOP_SIGNOFF)/ir/VDD.voltage.csv is missing"; exit 1; }
	rm -rf $(LEVELS_BUILD)/ir-fault
	mkdir -p $(LEVELS_BUILD)/ir-fault/top/layout $(LEVELS_BUILD)/ir-fault/top/ir $(LEVELS_BUILD)/ir-fault/top/power
	cp $(LEVELS_TOP_SIGNOFF)/layout/final.def $(LEVELS_BUILD)/ir-fault/top/layout/
	cp $(LEVELS_TOP_SIGNOFF)/power/instances.tsv $(LEVELS_BUILD)/ir-fault/top/power/
	cp $(LEVELS_TOP_SIGNOFF)/ir/VDD.tcl $(LEVELS_TOP_SIGNOFF)/ir/VDD.log $(LEVELS_TOP_SIGNOFF)/ir/VSS.log $(LEVELS_TOP_SIGNOFF)/ir/VSS.voltage.csv $(LEVELS_BUILD)/ir-fault/top/ir/
	python3 -B tests/cases/ir_scaled_drop.py $(LEVELS_TOP_SIGNOFF)/ir/VDD.voltage.csv $(LEVELS_BUILD)/ir-fault/top/ir/VDD.voltage.csv \
	  --supply 0.7 --factor $(IR_FAULT_FACTOR)
	@if $(LEVELS_IR) sum --top $(LEVELS_BUILD)/ir-fault/top --block-run $(LEVELS_SLICE_SIGNOFF) $(IR_SUM_OPTIONS) \
	  --report $(LEVELS_BUILD)/ir-fault/sum.tsv | tee $(LEVELS_BUILD)/ir-fault/check.log; then \
	  echo "check-ir-sum-fault: FAIL, the check passed the top's VDD drop at $(IR_FAULT_FACTOR) times"; exit 1; fi
	@grep -qE '^  u_slice[0-9] VDD: .* at the virus power' $(LEVELS_BUILD)/ir-fault/check.log || { \
	  echo "check-ir-sum-fault: FAIL, the check did not find a slice over the VDD limit"; exit 1; }
	@echo "check-ir-sum-fault: PASS, the check failed on the deeper drop as it must"

# Maps of both levels and both rails
ir-maps:
	@mkdir -p $(IR_MAPS)
	$(LEVELS_IR) map --run $(LEVELS_SLICE_SIGNOFF) --name iq_slice --out $(IR_MAPS)
	@if test -f $(LEVELS_TOP_SIGNOFF)/ir/VDD.voltage.csv; then \
	  $(LEVELS_IR) map --run $(LEVELS_TOP_SIGNOFF) --name iq_top --out $(IR_MAPS) \
	    --block iq_slice --block-def $(LEVELS_SLICE_SIGNOFF)/layout/final.def; \
	else \
	  echo "ir-maps: FAIL, $(LEVELS_TOP_SIGNOFF)/ir/VDD.voltage.csv is missing, so the top's maps are not drawn"; exit 1; \
	fi
