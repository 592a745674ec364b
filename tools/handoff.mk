# Top views and hand-off checks

# Run from the repository root, for example: make top-views. The top flow's
# variables come from flow_top.mk, and the hand-off's list from the Makefile.

TOP_VIEWS ?= $(TOP_BUILD)/views
TOP_VIEW_CORNERS := slow typical fast
VIEWS_CHECK = python3 -B scripts/check_views.py
VIEWS_FAULT ?= build/checks$(G)/views-fault
HANDOFF_SCRIPT = python3 -B scripts/handoff.py
HANDOFF_FAULT ?= build/checks$(G)/handoff-fault
HANDOFF_FAULT_FILE ?= iq_top/iq_top_fast.lib
HANDOFF_FAULT_SDC ?= iq_top/iq_top_func_SS.sdc
HANDOFF_FAULT_SDC_FROM ?= iq_top/iq_top_func_TT.sdc

.PHONY: top-views top-views-fault handoff-fault

# Final layout of the top and the slice's views
TOP_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.def \
  $(TOP_RESULTS)/6_final.v $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_SLICE_VIEWS)/iq_slice_$(corner).lib)

# Name the typical cells, which the top's settings leave out
# The flow expands the two variables of its platform.
TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  $(TOP_SLICE_VIEWS)/iq_slice_typical.lib

# Write the abstract and one timing view a corner, each in a session of its own
$(TOP_VIEWS)/iq_top.lef: flow/scripts/write_views.tcl $(TOP_GRADE_SDC) $(wildcard $(TOP_VIEW_INPUTS))
	@for file in $(TOP_VIEW_INPUTS); do \
	  test -s $$file || { echo "top-views: FAIL, $$file is missing; build the top and the slice's views first"; exit 1; }; \
	done
	@mkdir -p $(TOP_VIEWS)/logs
	@for corner in $(TOP_VIEW_CORNERS); do \
	  echo "top-views: $$corner corner, log in $(TOP_VIEWS)/logs/views_$$corner.log"; \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    LOG_DIR=$(TOP_VIEWS)/logs CORNERS=$$corner VIEW_NAME=iq_top VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_SDC=$(abspath $(TOP_GRADE_SDC)) 'TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS)' > /dev/null \
	    || { grep -E 'ERROR|Error' $(TOP_VIEWS)/logs/views_$$corner.log | tail -5; echo "top-views: FAIL, the $$corner session stopped"; exit 1; }; \
	  grep '^write_views:' $(TOP_VIEWS)/logs/views_$$corner.log; \
	done

# Check the views against the layout and netlist
top-views: $(TOP_VIEWS)/iq_top.lef
	$(VIEWS_CHECK) --name iq_top --lef $(TOP_VIEWS)/iq_top.lef --def $(TOP_RESULTS)/6_final.def \
	  --netlist $(TOP_RESULTS)/6_final.v $(foreach corner,$(TOP_VIEW_CORNERS),--lib $(corner) $(TOP_VIEWS)/iq_top_$(corner).lib)

# Give the slow view as the fast one, as a session with both corners loaded writes it
top-views-fault: $(TOP_VIEWS)/iq_top.lef
	@mkdir -p $(VIEWS_FAULT)
	@echo "top-views-fault: checking the slow view in place of the fast one, which must fail"
	@if $(VIEWS_CHECK) --name iq_top --lef $(TOP_VIEWS)/iq_top.lef --def $(TOP_RESULTS)/6_final.def \
	    --netlist $(TOP_RESULTS)/6_final.v --lib slow $(TOP_VIEWS)/iq_top_slow.lib --lib fast $(TOP_VIEWS)/iq_top_slow.lib \
	    | tee $(VIEWS_FAULT)/check.log; then \
	  echo "top-views-fault: FAIL, the check passed the slow view as the fast one"; exit 1; fi
	@grep -q "the fast view's clock-to-output .* not below" $(VIEWS_FAULT)/check.log || { \
	  echo "top-views-fault: FAIL, the check failed, but not on the clock-to-output"; exit 1; }
	@echo "top-views-fault: PASS, the check failed on the slow view as it must"

# Run the manifest step on link copies of the hand-off: one whole, one with a
# view emptied, one with it missing, and one with the TT constraints of a mode
# under the SS name
# Only the whole copy may pass, so a step that fails on anything does not pass.
handoff-fault:
	@test -s $(HANDOFF)/MANIFEST.txt || { echo "handoff-fault: FAIL, $(HANDOFF) has no manifest; run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_FAULT)
	@for case in whole empty missing corner; do \
	  mkdir -p $(HANDOFF_FAULT)/$$case; \
	  cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_FAULT)/$$case/; \
	done
	rm $(HANDOFF_FAULT)/empty/$(HANDOFF_FAULT_FILE) $(HANDOFF_FAULT)/missing/$(HANDOFF_FAULT_FILE)
	touch $(HANDOFF_FAULT)/empty/$(HANDOFF_FAULT_FILE)
	rm $(HANDOFF_FAULT)/corner/$(HANDOFF_FAULT_SDC)
	cp $(HANDOFF)/$(HANDOFF_FAULT_SDC_FROM) $(HANDOFF_FAULT)/corner/$(HANDOFF_FAULT_SDC)
	@echo "handoff-fault: the whole copy, which must pass"
	@$(HANDOFF_SCRIPT) manifest --grade $(HANDOFF_GRADE) $(HANDOFF_FAULT)/whole $(HANDOFF_NAMES) > $(HANDOFF_FAULT)/whole.log \
	  || { tail -5 $(HANDOFF_FAULT)/whole.log; echo "handoff-fault: FAIL, the manifest step failed on the whole copy"; exit 1; }
	@tail -1 $(HANDOFF_FAULT)/whole.log
	@for case in empty missing; do \
	  echo "handoff-fault: $(HANDOFF_FAULT_FILE) $$case, which must fail"; \
	  if $(HANDOFF_SCRIPT) manifest --grade $(HANDOFF_GRADE) $(HANDOFF_FAULT)/$$case $(HANDOFF_NAMES) > $(HANDOFF_FAULT)/$$case.log; then \
	    echo "handoff-fault: FAIL, the manifest step passed with $(HANDOFF_FAULT_FILE) $$case"; exit 1; fi; \
	  grep -E '^handoff: FAIL|^  ' $(HANDOFF_FAULT)/$$case.log; \
	  grep -q "$(HANDOFF_FAULT_FILE) is $$case" $(HANDOFF_FAULT)/$$case.log || { \
	    echo "handoff-fault: FAIL, the manifest step failed, but not on $(HANDOFF_FAULT_FILE)"; exit 1; }; \
	  test ! -e $(HANDOFF_FAULT)/$$case/MANIFEST.txt || { \
	    echo "handoff-fault: FAIL, the failed step left a manifest in $(HANDOFF_FAULT)/$$case"; exit 1; }; \
	done
	@echo "handoff-fault: $(HANDOFF_FAULT_SDC_FROM) as $(HANDOFF_FAULT_SDC), which must fail"
	@if $(HANDOFF_SCRIPT) manifest --grade $(HANDOFF_GRADE) $(HANDOFF_FAULT)/corner $(HANDOFF_NAMES) > $(HANDOFF_FAULT)/corner.log; then \
	  echo "handoff-fault: FAIL, the manifest step passed the TT constraints under the SS name"; exit 1; fi
	@grep -E '^handoff: FAIL|^  ' $(HANDOFF_FAULT)/corner.log
	@grep -q "$(HANDOFF_FAULT_SDC) lists .* at corner TT, not SS" $(HANDOFF_FAULT)/corner.log || { \
	  echo "handoff-fault: FAIL, the manifest step failed, but not on the corner of $(HANDOFF_FAULT_SDC)"; exit 1; }
	@test ! -e $(HANDOFF_FAULT)/corner/MANIFEST.txt || { \
	  echo "handoff-fault: FAIL, the failed step left a manifest in $(HANDOFF_FAULT)/corner"; exit 1; }
	@echo "handoff-fault: PASS, the manifest step failed on the empty and the missing view and on the constraints of another corner as it must"

# Resolved constraints of both levels and modes, one file a corner

# Run from the repository root. make handoff-sdc writes them, and
# make check-handoff-sdc compares them with the project's constraints. The
# layouts, parasitics and flat timing come from levels.mk.
HANDOFF_SDC ?= build/handoff-sdc$(G)
HANDOFF_SDC_LEVELS := iq_slice iq_top
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_SDC_CASES := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(level)_$(mode)))
HANDOFF_SDC_NAMES := $(foreach case,$(HANDOFF_SDC_CASES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(case)_$(corner)))
HANDOFF_SDC_FILES := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_SDC)/$(name).sdc)
HANDOFF_SDC_CHECK = python3 -B scripts/check_handoff_sdc.py $(if $(G),--grade-suffix $(G))
SIGNOFF_HOME ?= /opt/signoff

# Time each level in OpenROAD, as sign-off does. In laypnr the port budget
# procedures are built from public commands, and its clock arrivals differ
# from OpenROAD's by about 0.1 ps, so at_mean_arrival there picked another
# register than sign-off did for five of the nine levels, clocks and corners.
HANDOFF_SDC_TIMER = openroad -exit -no_init -no_splash -threads $(LEVELS_THREADS)

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-fault

# Layout, parasitics and cells of a level at one corner
# The top reads each slice by its abstract and the timing view of the corner.
# The views are named by their full path, so that make takes them as plain
# inputs here and never rebuilds them.
handoff_sdc_signoff = $(if $(filter iq_top,$(1)),$(LEVELS_TOP_SIGNOFF),$(LEVELS_SLICE_SIGNOFF))
handoff_sdc_view = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
handoff_sdc_lefs = $(LEVELS_LEFS) $(if $(filter iq_top,$(1)),$(abspath $(TOP_SLICE_VIEWS))/iq_slice.lef)
handoff_sdc_libs = $(foreach lib,$(call levels_libs,$(2)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_SDC_CELLS)/$(notdir $(lib)),$(lib))) \
  $(if $(filter iq_top,$(1)),$(abspath $(TOP_SLICE_VIEWS))/iq_slice_$(call handoff_sdc_view,$(2)).lib)
handoff_sdc_inputs = $(call handoff_sdc_signoff,$(1))/layout/final.def $(call handoff_sdc_lefs,$(1)) \
  $(foreach corner,$(2),$(call handoff_sdc_signoff,$(1))/parasitics/$(corner).spef \
    $(call handoff_sdc_libs,$(1),$(corner)))

# Mend the clock gates' arcs in the sequential cells, as sign-off does,
# because OpenROAD otherwise stops the clock at every gate in scan shift
HANDOFF_SDC_CELLS := $(HANDOFF_SDC)/cells
HANDOFF_SDC_MENDED := $(foreach corner,$(HANDOFF_SDC_CORNERS),$(filter $(HANDOFF_SDC_CELLS)/%,$(call handoff_sdc_libs,iq_slice,$(corner))))

$(HANDOFF_SDC_CELLS)/%.lib: $(LEVELS_PLATFORM)/lib/NLDM/%.lib scripts/mend_icg_liberty.py
	python3 -B scripts/mend_icg_liberty.py $< $@

# Level, mode and corner of a name such as iq_slice_func_SS
handoff_sdc_corner = $(lastword $(subst _, ,$(1)))
handoff_sdc_case = $(patsubst %_$(call handoff_sdc_corner,$(1)),%,$(1))
handoff_sdc_mode = $(lastword $(subst _, ,$(call handoff_sdc_case,$(1))))
handoff_sdc_level = $(patsubst %_$(call handoff_sdc_mode,$(1)),%,$(call handoff_sdc_case,$(1)))

# Hide the sign-off command's folder from the timer where a mount namespace
# can be had, and else rely on the refusal of source alone
HANDOFF_SDC_HIDDEN = unshare -m sh -c 'mount -t tmpfs none $(SIGNOFF_HOME) && exec "$$0" "$$@"'
handoff_sdc_hide = $(if $(1),if unshare -m true 2> /dev/null; then hide=($(HANDOFF_SDC_HIDDEN)); \
  echo "$(2): $(SIGNOFF_HOME) is hidden from the timer"; else hide=(); \
  echo "$(2): no mount namespace here$(comma) so $(SIGNOFF_HOME) stays visible and only source is refused"; fi;,hide=();)

# Time one level at one corner, in a session of its own as sign-off does
# Arguments: name, level, mode, corner, constraints, report folder, resolved
# file to write or nothing, folder that source may read or nothing
define handoff_sdc_timing
	@echo "$(1): $(2) $(3) at $(4) from $(5), reports in $(6)"
	@for file in $(5) $(call handoff_sdc_inputs,$(2),$(4)); do \
	  test -s $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; \
	done
	@rm -rf $(6)
	@mkdir -p $(6)
	@$(call handoff_sdc_hide,$(8),$(1)) \
	LEVEL_NAME=$(2) LEVEL_MODE=$(3) LEVEL_CORNERS=$(4) LEVEL_OUT=$(abspath $(6)) LEVEL_SDC=$(5) \
	LEVEL_LEFS="$(call handoff_sdc_lefs,$(2))" LEVEL_DEF=$(call handoff_sdc_signoff,$(2))/layout/final.def \
	LEVEL_LIBS_$(4)="$(call handoff_sdc_libs,$(2),$(4))" LEVEL_SPEF_$(4)=$(call handoff_sdc_signoff,$(2))/parasitics/$(4).spef \
	LEVEL_RESOLVE=$(7) LEVEL_SOURCE_ONLY=$(if $(8),$(abspath $(8))) \
	  "$${hide[@]}" $(HANDOFF_SDC_TIMER) scripts/level_timing.tcl > $(6)/level.log 2>&1 \
	  || { grep -E '^level:|ERROR|Error' $(6)/level.log | tail -20; echo "$(1): FAIL, the timer stopped on $(2) $(3) at $(4)"; exit 1; }
	@grep -E '^level: (.* WNS|resolved|.* counts from)' $(6)/level.log
endef

# Write one level, mode and corner from the project's constraints
HANDOFF_SDC_INPUTS := $(wildcard $(foreach level,$(HANDOFF_SDC_LEVELS),$(call handoff_sdc_inputs,$(level),$(HANDOFF_SDC_CORNERS))))

$(HANDOFF_SDC_FILES): $(HANDOFF_SDC)/%.sdc: scripts/level_timing.tcl scripts/resolve_sdc.tcl $(wildcard constraints/*.sdc) \
    $(HANDOFF_SDC_INPUTS) $(HANDOFF_SDC_MENDED)
	$(call handoff_sdc_timing,handoff-sdc,$(call handoff_sdc_level,$*),$(call handoff_sdc_mode,$*),$(call handoff_sdc_corner,$*),$(call levels_sdc,$(call handoff_sdc_level,$*),$(call handoff_sdc_mode,$*)),$(HANDOFF_SDC)/project/$*,$@,)

handoff-sdc: $(HANDOFF_SDC_FILES)

# Read each resolved file at its corner where the port budget procedures
# cannot be sourced, then time the top flat from the project's constraints
# and from each corner's resolved file
HANDOFF_SDC_FLAT := $(HANDOFF_SDC)/flat
HANDOFF_SDC_FLAT_RUNS := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(mode)/$(corner)))
HANDOFF_SDC_SIGNOFF = iq_slice=$(LEVELS_SLICE_SIGNOFF) iq_top=$(LEVELS_TOP_SIGNOFF)

define handoff_sdc_resolved_run
$(call handoff_sdc_timing,$(1),$(call handoff_sdc_level,$(2)),$(call handoff_sdc_mode,$(2)),$(call handoff_sdc_corner,$(2)),$(3)/$(2).sdc,$(3)/resolved/$(2),,$(3))

endef

define handoff_sdc_flat_runs
$(call levels_flat,check-handoff-sdc,$(1),$(2),$(call levels_sdc,iq_top,$(1)),$(HANDOFF_SDC_FLAT)/project/$(1)/$(2))
$(call levels_flat,check-handoff-sdc,$(1),$(2),$(HANDOFF_SDC)/iq_top_$(1)_$(2).sdc,$(HANDOFF_SDC_FLAT)/resolved/$(1)/$(2))

endef

check-handoff-sdc: handoff-sdc
	@echo "check-handoff-sdc: the project's constraints where only $(HANDOFF_SDC) may be sourced, which must stop"
	@LEVEL_NAME=iq_slice LEVEL_MODE=func LEVEL_CORNERS=SS LEVEL_OUT=$(abspath $(HANDOFF_SDC))/guard LEVEL_SDC=$(call levels_sdc,iq_slice,func) \
	LEVEL_LEFS="$(LEVELS_LEFS)" LEVEL_DEF=$(LEVELS_SLICE_SIGNOFF)/layout/final.def LEVEL_LIBS_SS="$(call handoff_sdc_libs,iq_slice,SS)" \
	LEVEL_SPEF_SS=$(LEVELS_SLICE_SIGNOFF)/parasitics/SS.spef LEVEL_SOURCE_ONLY=$(abspath constraints) \
	  $(HANDOFF_SDC_TIMER) scripts/level_timing.tcl > $(HANDOFF_SDC)/guard.log 2>&1 \
	  && { echo "check-handoff-sdc: FAIL, the project's constraints read without the port budget procedures"; exit 1; } || true
	@grep -q 'source of $(SIGNOFF_HOME)/sdc.tcl refused' $(HANDOFF_SDC)/guard.log || { \
	  grep '^level:' $(HANDOFF_SDC)/guard.log; echo "check-handoff-sdc: FAIL, the read stopped, but not on the port budget procedures"; exit 1; }
	@grep '^level: FAIL' $(HANDOFF_SDC)/guard.log
	$(foreach name,$(HANDOFF_SDC_NAMES),$(call handoff_sdc_resolved_run,check-handoff-sdc,$(name),$(HANDOFF_SDC)))
	$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_sdc_flat_runs,$(mode),$(corner))))
	$(HANDOFF_SDC_CHECK) $(HANDOFF_SDC) --cases $(HANDOFF_SDC_CASES) --corners $(HANDOFF_SDC_CORNERS) \
	  --signoff $(HANDOFF_SDC_SIGNOFF) --flat $(HANDOFF_SDC_FLAT) --flat-runs $(HANDOFF_SDC_FLAT_RUNS)

# Check three edited copies of the slice's functional file at SS, which must
# fail: one counts from the register that the FF file names, one gives the
# remote wakeup inputs 10 ps more, and one is the TT file under the SS name
HANDOFF_SDC_FAULT := $(HANDOFF_SDC)/fault
HANDOFF_SDC_FAULT_NAME := iq_slice_func_SS
HANDOFF_SDC_FAULT_CASES := corner budget copy

check-handoff-sdc-fault: handoff-sdc tests/cases/handoff_edited_sdc.py
	@rm -rf $(HANDOFF_SDC_FAULT)
	@mkdir -p $(foreach case,$(HANDOFF_SDC_FAULT_CASES),$(HANDOFF_SDC_FAULT)/$(case))
	python3 -B tests/cases/handoff_edited_sdc.py $(HANDOFF_SDC)/$(HANDOFF_SDC_FAULT_NAME).sdc \
	  $(HANDOFF_SDC_FAULT)/corner/$(HANDOFF_SDC_FAULT_NAME).sdc --reference-from clk $(HANDOFF_SDC)/iq_slice_func_FF.sdc
	python3 -B tests/cases/handoff_edited_sdc.py $(HANDOFF_SDC)/$(HANDOFF_SDC_FAULT_NAME).sdc \
	  $(HANDOFF_SDC_FAULT)/budget/$(HANDOFF_SDC_FAULT_NAME).sdc --budget 'wk_in_valid[*]' max 460
	cp $(HANDOFF_SDC)/iq_slice_func_TT.sdc $(HANDOFF_SDC_FAULT)/copy/$(HANDOFF_SDC_FAULT_NAME).sdc
	$(foreach case,$(HANDOFF_SDC_FAULT_CASES),$(call handoff_sdc_resolved_run,check-handoff-sdc-fault,$(HANDOFF_SDC_FAULT_NAME),$(HANDOFF_SDC_FAULT)/$(case)))
	@for case in $(HANDOFF_SDC_FAULT_CASES); do \
	  echo "check-handoff-sdc-fault: the $$case case, which must fail"; \
	  if $(HANDOFF_SDC_CHECK) $(HANDOFF_SDC) --cases iq_slice_func --corners SS --signoff $(HANDOFF_SDC_SIGNOFF) \
	      --sdc-folder $(HANDOFF_SDC_FAULT)/$$case --resolved-folder $(HANDOFF_SDC_FAULT)/$$case/resolved \
	      > $(HANDOFF_SDC_FAULT)/$$case/check.log; then \
	    cat $(HANDOFF_SDC_FAULT)/$$case/check.log; \
	    echo "check-handoff-sdc-fault: FAIL, the check passed the $$case case"; exit 1; fi; \
	  sed -n '/FAIL/,$$p' $(HANDOFF_SDC_FAULT)/$$case/check.log; \
	done
	@grep -q 'clk counts from .* and at_mean_arrival chose' $(HANDOFF_SDC_FAULT)/corner/check.log || { \
	  echo "check-handoff-sdc-fault: FAIL, the check failed, but not on the FF register"; exit 1; }
	@grep -q 'SS setup: .* endpoints differ by more than' $(HANDOFF_SDC_FAULT)/corner/check.log || { \
	  echo "check-handoff-sdc-fault: FAIL, the FF register moved no endpoint's slack beyond the tolerance"; exit 1; }
	@grep -q 'SS setup: .* endpoints differ by more than' $(HANDOFF_SDC_FAULT)/budget/check.log || { \
	  echo "check-handoff-sdc-fault: FAIL, the check failed, but not on the slack of the changed budget"; exit 1; }
	@grep -q 'table of reference registers is for TT, not SS' $(HANDOFF_SDC_FAULT)/copy/check.log || { \
	  echo "check-handoff-sdc-fault: FAIL, the check failed, but not on the TT file's corner"; exit 1; }
	@echo "check-handoff-sdc-fault: PASS, the check failed on the FF register, the changed budget and the TT file as it must"
