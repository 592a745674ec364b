# Top views and hand-off checks

# Run from the repository root, for example: make top-views. The top flow's
# variables come from flow_top.mk, and the hand-off's list from the Makefile.

TOP_VIEWS ?= build/iq_top/views
TOP_VIEW_CORNERS := slow typical fast
VIEWS_CHECK = python3 -B scripts/check_views.py
VIEWS_FAULT ?= build/checks/views-fault
HANDOFF_SCRIPT = python3 -B scripts/handoff.py
HANDOFF_FAULT ?= build/checks/handoff-fault
HANDOFF_FAULT_FILE ?= iq_top/iq_top_fast.lib

.PHONY: top-views top-views-fault handoff-fault

# Final layout of the top and the slice's views
TOP_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.def \
  $(TOP_RESULTS)/6_final.v $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_SLICE_VIEWS)/iq_slice_$(corner).lib)

# Name the typical cells, which the top's settings leave out
# The flow expands the two variables of its platform.
TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  $(TOP_SLICE_VIEWS)/iq_slice_typical.lib

# Write the abstract and one timing view a corner, each in a session of its own
$(TOP_VIEWS)/iq_top.lef: flow/scripts/write_views.tcl constraints/iq_top.sdc $(wildcard $(TOP_VIEW_INPUTS))
	@for file in $(TOP_VIEW_INPUTS); do \
	  test -s $$file || { echo "top-views: FAIL, $$file is missing; build the top and the slice's views first"; exit 1; }; \
	done
	@mkdir -p $(TOP_VIEWS)/logs
	@for corner in $(TOP_VIEW_CORNERS); do \
	  echo "top-views: $$corner corner, log in $(TOP_VIEWS)/logs/views_$$corner.log"; \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    LOG_DIR=$(TOP_VIEWS)/logs CORNERS=$$corner VIEW_NAME=iq_top VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_SDC=$(abspath constraints/iq_top.sdc) 'TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS)' > /dev/null \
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
# view emptied and one with it missing
# Only the whole copy may pass, so a step that fails on anything does not pass.
handoff-fault:
	@test -s $(HANDOFF)/MANIFEST.txt || { echo "handoff-fault: FAIL, $(HANDOFF) has no manifest; run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_FAULT)
	@for case in whole empty missing; do \
	  mkdir -p $(HANDOFF_FAULT)/$$case; \
	  cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_FAULT)/$$case/; \
	done
	rm $(HANDOFF_FAULT)/empty/$(HANDOFF_FAULT_FILE) $(HANDOFF_FAULT)/missing/$(HANDOFF_FAULT_FILE)
	touch $(HANDOFF_FAULT)/empty/$(HANDOFF_FAULT_FILE)
	@echo "handoff-fault: the whole copy, which must pass"
	@$(HANDOFF_SCRIPT) manifest $(HANDOFF_FAULT)/whole $(HANDOFF_NAMES) > $(HANDOFF_FAULT)/whole.log \
	  || { tail -5 $(HANDOFF_FAULT)/whole.log; echo "handoff-fault: FAIL, the manifest step failed on the whole copy"; exit 1; }
	@tail -1 $(HANDOFF_FAULT)/whole.log
	@for case in empty missing; do \
	  echo "handoff-fault: $(HANDOFF_FAULT_FILE) $$case, which must fail"; \
	  if $(HANDOFF_SCRIPT) manifest $(HANDOFF_FAULT)/$$case $(HANDOFF_NAMES) > $(HANDOFF_FAULT)/$$case.log; then \
	    echo "handoff-fault: FAIL, the manifest step passed with $(HANDOFF_FAULT_FILE) $$case"; exit 1; fi; \
	  grep -E '^handoff: FAIL|^  ' $(HANDOFF_FAULT)/$$case.log; \
	  grep -q "$(HANDOFF_FAULT_FILE) is $$case" $(HANDOFF_FAULT)/$$case.log || { \
	    echo "handoff-fault: FAIL, the manifest step failed, but not on $(HANDOFF_FAULT_FILE)"; exit 1; }; \
	  test ! -e $(HANDOFF_FAULT)/$$case/MANIFEST.txt || { \
	    echo "handoff-fault: FAIL, the failed step left a manifest in $(HANDOFF_FAULT)/$$case"; exit 1; }; \
	done
	@echo "handoff-fault: PASS, the manifest step failed on the empty and the missing view as it must"
