# Top flow: synthesis with gatesyn, layout with laypnr through the ORFS make
# flow, checks. Included by the project Makefile, run from the repository root.

TOP_BUILD ?= build/iq_top$(G)
TOP_GRADE_SDC := constraints/iq_top$(G).sdc
TOP_CONFIGS := $(sort flow/iq_top/config.mk flow/iq_top/config$(G).mk)
TOP_RTL ?= rtl
TOP_THREADS ?= 8
TOP_NETLIST = $(TOP_BUILD)/synth/iq_top.v
TOP_RESULTS = $(TOP_BUILD)/results/asap7/iq_top/base
TOP_SLICE_VIEWS ?= build/iq_slice$(G)/views
TOP_SLICE_SLOW_LIB = $(wildcard $(TOP_SLICE_VIEWS)/iq_slice_slow.lib)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/iq_top/config$(G).mk \
	WORK_HOME=$(TOP_BUILD) \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	NUM_CORES=$(TOP_THREADS) \
	TOP_TOOL_SETTINGS=$(CURDIR)/tools/top_settings.tcl \
	-o $(TOP_RESULTS)/1_2_yosys.v \
	-o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-netlist top-early top-floorplan top-place top-place-early top-cts top-route top-final \
	top-check top-signoff top-check-final

top-synth: $(TOP_NETLIST)

# TOP_NETLIST_FROM names another build's netlist to take through this
# grade's layout in place of synthesis.
ifeq ($(TOP_NETLIST_FROM),)
$(TOP_NETLIST): $(call content_stamp,top-synth-$(notdir $(TOP_BUILD)),tools/synth_top.tcl $(sort constraints/iq_top.sdc $(TOP_GRADE_SDC)) \
		$(wildcard $(TOP_RTL)/*.v) $(TOP_SLICE_SLOW_LIB))
	mkdir -p $(TOP_BUILD)/synth
	TOP_SYNTH_SDC=$(TOP_GRADE_SDC) TOP_THREADS=$(TOP_THREADS) gatesyn --run-record $(TOP_BUILD)/synth/record.json \
		tools/synth_top.tcl $(TOP_BUILD)/synth "$(TOP_SLICE_SLOW_LIB)" $(TOP_RTL) \
		> $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; false)
	grep -h "FLOW-040" $(TOP_BUILD)/synth.log || true
else
$(TOP_NETLIST): $(TOP_NETLIST_FROM)
	mkdir -p $(TOP_BUILD)/synth
	cp $< $@
endif

# Hand the netlist and the flow's constraints to the layout flow, and drop
# every later stage when the netlist or the content of the settings changes
TOP_LAYOUT_INPUTS := $(TOP_CONFIGS) $(sort constraints/iq_top.sdc $(TOP_GRADE_SDC)) $(wildcard flow/scripts/top_*.tcl) \
	flow/scripts/floorplan_setup.tcl

top-netlist: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(call content_stamp,top-layout,$(TOP_LAYOUT_INPUTS))
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	$(call inline_sdc,$(TOP_GRADE_SDC),$(TOP_RESULTS)/1_2_yosys.sdc)
	touch $(TOP_RESULTS)/1_2_yosys.v

top-early: $(TOP_NETLIST)
	signoff run signoff/iq_top$(G).toml --early $(TOP_NETLIST)

top-floorplan: top-netlist
	$(TOP_ORFS) floorplan

# Placement, its DEF, and the early sign-off of constraints and taps on it
top-place: top-netlist
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_write_def.tcl RUN_LOG_NAME_STEM=3_def \
		TOP_STAGE=3_place TOP_DEF=$(abspath $(TOP_BUILD))/iq_top_placed.def

top-place-early:
	signoff run signoff/iq_top$(G).toml --early $(TOP_BUILD)/iq_top_placed.def

top-cts: top-netlist
	$(TOP_ORFS) cts

top-route: top-netlist
	$(TOP_ORFS) route

# Any result of the flow by its file name, such as top-step-5_1_grt.odb
top-step-%: top-netlist
	$(TOP_ORFS) $(TOP_RESULTS)/$*

top-final: top-netlist
	$(TOP_ORFS) finish
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_write_def.tcl RUN_LOG_NAME_STEM=6_def \
		TOP_STAGE=6_final TOP_DEF=$(abspath $(TOP_BUILD))/iq_top_final.def

# The top's chains are traced on the final DEF, since they are stitched
# again after the clock tree, across the hold buffers in the shift paths
$(TOP_BUILD)/iq_top_placed.def: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_write_def.tcl RUN_LOG_NAME_STEM=3_def \
		TOP_STAGE=3_place TOP_DEF=$(abspath $@)

top-check: $(TOP_BUILD)/iq_top_final.def $(SLICE_BUILD)/iq_slice_placed.def
	python3 scripts/check_top.py $(TOP_BUILD)/iq_top_final.def --slice-def $(SLICE_BUILD)/iq_slice_placed.def

# Whole sign-off of the top, after the slice's own whole run, then the
# project's checks on the routed top with flat timing over both levels
TOP_SIGNOFF ?= build/signoff/iq_top$(G)
SLICE_SIGNOFF ?= build/signoff/iq_slice$(G)

top-signoff:
	signoff run signoff/iq_top$(G).toml -j $(TOP_THREADS) --out $(TOP_SIGNOFF)

top-check-final:
	python3 scripts/check_top.py $(TOP_BUILD)/iq_top_final.def \
		--slice-def $(SLICE_RESULTS)/6_final.def \
		--flat $(TOP_SIGNOFF) $(SLICE_SIGNOFF)

# Endpoints of a stage under CLASS_LIMIT ps in both modes, sorted by path class
TOP_STAGE ?= 6_final

top-classes:
	mkdir -p $(TOP_BUILD)/reports
	for mode in func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/scripts/report_classes.tcl RUN_LOG_NAME_STEM=classes_$(TOP_STAGE)$(CLASS_TAG)_$$mode \
	    CLASS_STAGE=$(TOP_STAGE) CLASS_SDC=$(abspath constraints/iq_top$(G)_$$mode.sdc) CLASS_LIMIT=$(CLASS_LIMIT) CLASS_SPEF=$(CLASS_SPEF) \
	    $(if $(CLASS_CORNERS),CORNERS="$(CLASS_CORNERS)") \
	    CLASS_FILE=$(abspath $(TOP_BUILD))/reports/classes_$(TOP_STAGE)$(CLASS_TAG)_$$mode.tsv > /dev/null || exit 1; \
	done
	python3 -B scripts/path_classes.py top $(TOP_BUILD)/reports/classes_$(TOP_STAGE)$(CLASS_TAG)_func.tsv \
	  $(TOP_BUILD)/reports/classes_$(TOP_STAGE)$(CLASS_TAG)_shift.tsv | tee $(TOP_BUILD)/reports/classes_$(TOP_STAGE)$(CLASS_TAG).txt

# Release 1.0's RTL through the same scripts, in a build folder of its own
# Release 1.0's slave and counters differ from the committed ones by a patch
# each. The netlist comes from another synthesis, so the variant shows
# whether the layout closes on more than one netlist.
TOP_RTL10_BUILD := build/iq_top_rtl10$(G)
TOP_RTL10_STAMP := $(TOP_RTL10_BUILD)/rtl/.patched

.PHONY: top-rtl10
$(TOP_RTL10_STAMP): $(wildcard rtl/*.v) flow/iq_top/release10_slave.patch flow/iq_top/release10_counters.patch
	rm -rf $(TOP_RTL10_BUILD)/rtl
	mkdir -p $(TOP_RTL10_BUILD)/rtl
	cp rtl/*.v $(TOP_RTL10_BUILD)/rtl/
	patch -s -F 0 -r - -o - rtl/iq_ahb_slave.v < flow/iq_top/release10_slave.patch > $(TOP_RTL10_BUILD)/rtl/iq_ahb_slave.v
	patch -s -F 0 -r - -o - rtl/iq_counters.v < flow/iq_top/release10_counters.patch > $(TOP_RTL10_BUILD)/rtl/iq_counters.v
	touch $@

top-rtl10: $(TOP_RTL10_STAMP)
	$(MAKE) --no-print-directory top-final TOP_BUILD=$(TOP_RTL10_BUILD) TOP_RTL=$(TOP_RTL10_BUILD)/rtl
