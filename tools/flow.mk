# Slice flow recipes

# Run every target from the repository root: all paths below are relative to
# it, so a fresh clone builds into its own build folder.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_EXE ?= /usr/local/bin/laypnr

SLICE_RTL := rtl/iq_slice.v rtl/iq_slice_entry.v rtl/iq_source_update.v rtl/iq_age_matrix.v rtl/iq_clock_gate.v
# The grade's constraints and settings (GRADE and G in the Makefile)
SLICE_GRADE_SDC := constraints/iq_slice$(G).sdc
SLICE_SDC := $(sort constraints/iq_slice.sdc $(SLICE_GRADE_SDC) constraints/iq_slice$(G)_func.sdc constraints/iq_slice$(G)_shift.sdc)
SLICE_CONFIG := flow/iq_slice/config$(G).mk
SLICE_CONFIGS := $(sort flow/iq_slice/config.mk $(SLICE_CONFIG))
SLICE_HOOKS := $(addprefix flow/scripts/, floorplan_setup.tcl slice_pins.tcl scan_swap.tcl slice_grid.tcl \
  place_repair.tcl scan_stitch.tcl clock_tree_setup.tcl post_cts_repair.tcl route_repair.tcl)
SLICE_BUILD ?= build/iq_slice$(G)
SLICE_SYNTH := $(SLICE_BUILD)/synth
SLICE_WORK := $(SLICE_BUILD)/flow
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/iq_slice/base
SLICE_VIEWS := $(SLICE_BUILD)/views

# ORFS on the router, with the netlist of the synthesis step
# The two -o files keep the flow from synthesizing again.
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SLICE_SYNTH)/iq_slice.v \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc
# The flow reads a copy of the grade's constraints in its results folder, so
# a file that they source beside them is written in line.
inline_sdc = awk '/^source \[file join \[file dirname \[info script\]\] / { \
  name = $$NF; sub(/\]$$/, "", name); file = "$(dir $(1))" name; \
  while ((getline line < file) > 0) print line; close(file); next } { print }' $(1) > $(2)

SLICE_LAYOUT = OPENROAD_EXE=$(LAYOUT_EXE) $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS)

.PHONY: slice-synth slice-floorplan slice-place-check slice-equivalence slice-early
.PHONY: slice-place slice-cts slice-route slice-final slice-views slice-timing slice-signoff slice-clean

# Synthesis
slice-synth: $(SLICE_SYNTH)/iq_slice.v

# SLICE_NETLIST_FROM names another build's netlist to take through this
# grade's layout in place of synthesis, such as release 1.2's 850 MHz netlist
# through the 900 MHz constraints.
ifeq ($(SLICE_NETLIST_FROM),)
$(SLICE_SYNTH)/iq_slice.v: $(call content_stamp,slice-synth,$(SLICE_RTL) $(SLICE_SDC) tools/synth_slice.tcl)
	@echo "slice: synthesis"
	mkdir -p $(SLICE_SYNTH)
	rm -rf $(SLICE_SYNTH)/stages
	SLICE_SYNTH_SDC=$(SLICE_GRADE_SDC) gatesyn tools/synth_slice.tcl $(SLICE_SYNTH) $(SLICE_ENTRIES) 2>&1 | tee $(SLICE_SYNTH)/synth.log
	grep -h 'FLOW-040' $(SLICE_SYNTH)/synth.log
else
$(SLICE_SYNTH)/iq_slice.v: $(SLICE_NETLIST_FROM)
	mkdir -p $(SLICE_SYNTH)
	cp $< $@
endif

# Hand the netlist to the flow and drop every later stage
# A change of the layout settings or hooks starts the flow again here too.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_SYNTH)/iq_slice.v $(call content_stamp,slice-layout,$(SLICE_CONFIGS) $(sort constraints/iq_slice.sdc $(SLICE_GRADE_SDC)) $(SLICE_HOOKS))
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/[1-6]_*
	cp $(SLICE_SYNTH)/iq_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	$(call inline_sdc,$(SLICE_GRADE_SDC),$(SLICE_RESULTS)/1_2_yosys.sdc)

# Floorplan, pins, grid and scan swap
slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) floorplan

# Global placement and scan stitch, with the checks that CI holds
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/1_2_yosys.v
	@echo "slice: floorplan and global placement"
	$(SLICE_ORFS) $@

$(SLICE_BUILD)/iq_slice_placed.def: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_SDC) flow/scripts/check_placed.tcl
	@echo "slice: placed design checks"
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  PLACED_DEF=$(CURDIR)/$@

slice-place-check: $(SLICE_BUILD)/iq_slice_placed.def
	python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/iq_slice_placed.def --config $(SLICE_CONFIG)

# Equivalence of the stitched, placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level below.
SLICE_EQ_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
  AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
  SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz \
  SEQ_RVT_SS_nldm_220123.lib)
comma := ,
space := $(subst ,, )

slice-equivalence: $(SLICE_RESULTS)/3_3_place_gp.odb
	@echo "slice: equivalence of the placed netlist with the RTL"
	rm -rf $(SLICE_BUILD)/eqcheck
	mkdir -p $(SLICE_BUILD)/eqcheck/in
	gatesyn ref --top iq_slice $(addprefix --lib ,$(SLICE_EQ_LIBS)) --remove-port scan_out \
	  --findings $(SLICE_BUILD)/eqcheck/in/reference.findings -o $(SLICE_BUILD)/eqcheck/in/reference.v $(SLICE_RTL)
	PLACED_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb NETLIST=$(SLICE_BUILD)/eqcheck/in/placed.v \
	  $(SLICE_LAYOUT) flow/scripts/write_functional_netlist.tcl
	cd $$(realpath $(SLICE_BUILD)/eqcheck) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'iq_slice'"; \
	  echo "verilog_design2_top: 'iq_slice'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLICE_EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$$(realpath $(CURDIR)/$(SLICE_SYNTH)/stages)']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	} > job.yaml && eqcheck --config job.yaml
	@echo "slice: eqcheck passed"

# Sign-off of the constraints and taps on the placed design
slice-early: $(SLICE_BUILD)/iq_slice_placed.def
	signoff run signoff/iq_slice$(G).toml --early $(SLICE_BUILD)/iq_slice_placed.def --out $(SLICE_BUILD)/signoff-early

# Later stages
slice-place: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) place

slice-cts: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) cts

slice-route: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) route

$(SLICE_RESULTS)/6_final.def: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) finish
	$(SLICE_ORFS) $@

slice-final: $(SLICE_RESULTS)/6_final.def

# Abstract and one timing view a corner, each in a session of its own
$(SLICE_VIEWS)/iq_slice.lef: $(SLICE_RESULTS)/6_final.def flow/scripts/write_views.tcl $(SLICE_SDC)
	for corner in slow typical fast; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_NAME=iq_slice VIEW_DIR=$(CURDIR)/$(SLICE_VIEWS) VIEW_SDC=$(CURDIR)/$(SLICE_GRADE_SDC) || exit 1; \
	done

slice-views: $(SLICE_VIEWS)/iq_slice.lef

# Timing of a stage in both modes, such as make ... slice-timing SLICE_STAGE=3_place
SLICE_STAGE ?= 6_final

slice-timing:
	mkdir -p $(SLICE_BUILD)/reports
	for mode in func shift; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_mode.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    REPORT_STAGE=$(SLICE_STAGE) REPORT_MODE=$$mode REPORT_SDC=$(CURDIR)/constraints/iq_slice$(G)_$$mode.sdc \
	    REPORT_FILE=$(CURDIR)/$(SLICE_BUILD)/reports/$(SLICE_STAGE)_$$mode.rpt > /dev/null || exit 1; \
	  head -5 $(SLICE_BUILD)/reports/$(SLICE_STAGE)_$$mode.rpt; \
	done

# Endpoints of a stage under CLASS_LIMIT ps in both modes, sorted by path class
# CLASS_SPEF reads another extraction, CLASS_CORNERS loads fewer corners and
# CLASS_TAG names the variant's reports.
CLASS_LIMIT ?= 0

slice-classes:
	mkdir -p $(SLICE_BUILD)/reports
	for mode in func shift; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_classes.tcl RUN_LOG_NAME_STEM=classes_$(SLICE_STAGE)$(CLASS_TAG)_$$mode \
	    CLASS_STAGE=$(SLICE_STAGE) CLASS_SDC=$(CURDIR)/constraints/iq_slice$(G)_$$mode.sdc CLASS_LIMIT=$(CLASS_LIMIT) CLASS_SPEF=$(CLASS_SPEF) \
	    $(if $(CLASS_CORNERS),CORNERS="$(CLASS_CORNERS)") \
	    CLASS_FILE=$(CURDIR)/$(SLICE_BUILD)/reports/classes_$(SLICE_STAGE)$(CLASS_TAG)_$$mode.tsv > /dev/null || exit 1; \
	done
	python3 -B scripts/path_classes.py slice $(SLICE_BUILD)/reports/classes_$(SLICE_STAGE)$(CLASS_TAG)_func.tsv \
	  $(SLICE_BUILD)/reports/classes_$(SLICE_STAGE)$(CLASS_TAG)_shift.tsv | tee $(SLICE_BUILD)/reports/classes_$(SLICE_STAGE)$(CLASS_TAG).txt

# Whole sign-off of the routed slice
slice-signoff: $(SLICE_RESULTS)/6_final.def
	signoff run signoff/iq_slice$(G).toml --out build/signoff-slice-full$(G)

# Any result of the flow by its file name, such as slice-step-3_3_place_gp.odb
slice-step-%: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) $(SLICE_RESULTS)/$*

slice-clean:
	rm -rf $(SLICE_BUILD)
