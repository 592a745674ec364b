# Top flow: synthesis with gatesyn, layout with laypnr through the ORFS make
# flow, checks. Included by the project Makefile, run from the repository root.

TOP_BUILD ?= build/iq_top
TOP_THREADS ?= 8
TOP_NETLIST = $(TOP_BUILD)/synth/iq_top.v
TOP_RESULTS = $(TOP_BUILD)/results/asap7/iq_top/base
TOP_SLICE_VIEWS ?= build/iq_slice/views
TOP_SLICE_SLOW_LIB = $(wildcard $(TOP_SLICE_VIEWS)/iq_slice_slow.lib)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/iq_top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	NUM_CORES=$(TOP_THREADS) \
	-o $(TOP_RESULTS)/1_2_yosys.v \
	-o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-netlist top-early top-floorplan top-place top-place-early top-cts top-route top-final \
	top-check top-signoff top-check-final

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(call content_stamp,top-synth,tools/synth_top.tcl constraints/iq_top.sdc $(wildcard rtl/*.v) $(TOP_SLICE_SLOW_LIB))
	mkdir -p $(TOP_BUILD)/synth
	TOP_THREADS=$(TOP_THREADS) gatesyn --run-record $(TOP_BUILD)/synth/record.json \
		tools/synth_top.tcl $(TOP_BUILD)/synth $(TOP_SLICE_SLOW_LIB) \
		> $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; false)
	grep -h "FLOW-040" $(TOP_BUILD)/synth.log || true

# Hand the netlist and the flow's constraints to the layout flow, and drop
# every later stage when the netlist or the content of the settings changes
TOP_LAYOUT_INPUTS := flow/iq_top/config.mk constraints/iq_top.sdc $(wildcard flow/scripts/top_*.tcl) \
	flow/scripts/floorplan_setup.tcl

top-netlist: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(call content_stamp,top-layout,$(TOP_LAYOUT_INPUTS))
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp -p constraints/iq_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	touch $(TOP_RESULTS)/1_2_yosys.v

top-early: $(TOP_NETLIST)
	signoff run signoff/iq_top.toml --early $(TOP_NETLIST)

top-floorplan: top-netlist
	$(TOP_ORFS) floorplan

# Placement, its DEF, and the early sign-off of constraints and taps on it
top-place: top-netlist
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_write_def.tcl RUN_LOG_NAME_STEM=3_def \
		TOP_STAGE=3_place TOP_DEF=$(abspath $(TOP_BUILD))/iq_top_placed.def

top-place-early:
	signoff run signoff/iq_top.toml --early $(TOP_BUILD)/iq_top_placed.def

top-cts: top-netlist
	$(TOP_ORFS) cts

top-route: top-netlist
	$(TOP_ORFS) route

top-final: top-netlist
	$(TOP_ORFS) finish
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_write_def.tcl RUN_LOG_NAME_STEM=6_def \
		TOP_STAGE=6_final TOP_DEF=$(abspath $(TOP_BUILD))/iq_top_final.def

# Counter slave repair on the routed top, as a flow variant of its own
# The repaired RTL is synthesized again for the equivalence check, from a
# folder that holds copies of the RTL with the repaired slave, since the
# synthesis script reads rtl/ where it runs.
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/iq_top/eco
TOP_ECO_BUILD = build/eco
TOP_ECO_NETLIST = $(TOP_ECO_BUILD)/synth/iq_top.v
TOP_ECO_DEF = $(TOP_BUILD)/iq_top_eco_final.def

.PHONY: top-eco-synth top-slave-eco
top-eco-synth: $(TOP_ECO_BUILD)/rtl/iq_ahb_slave.v
	rm -rf $(TOP_ECO_BUILD)/synth_root
	mkdir -p $(TOP_ECO_BUILD)/synth_root/rtl $(TOP_ECO_BUILD)/synth_root/constraints $(TOP_ECO_BUILD)/synth
	cp rtl/*.v $(TOP_ECO_BUILD)/synth_root/rtl/
	cp $(TOP_ECO_BUILD)/rtl/iq_ahb_slave.v $(TOP_ECO_BUILD)/synth_root/rtl/
	cp constraints/iq_top.sdc $(TOP_ECO_BUILD)/synth_root/constraints/
	cd $(TOP_ECO_BUILD)/synth_root && TOP_THREADS=$(TOP_THREADS) gatesyn --run-record $(abspath $(TOP_ECO_BUILD))/synth/record.json \
		$(CURDIR)/tools/synth_top.tcl $(abspath $(TOP_ECO_BUILD))/synth $(abspath $(TOP_SLICE_SLOW_LIB)) \
		> $(abspath $(TOP_ECO_BUILD))/synth.log 2>&1 || (tail -20 $(abspath $(TOP_ECO_BUILD))/synth.log; false)

top-slave-eco: $(TOP_RESULTS)/5_2_route.odb flow/scripts/slave_eco.tcl top-eco-synth
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/slave_eco.tcl RUN_LOG_NAME_STEM=5_2_slave_eco
	$(TOP_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/top_write_def.tcl RUN_LOG_NAME_STEM=6_def \
		TOP_STAGE=6_final TOP_DEF=$(abspath $(TOP_ECO_DEF))

# The scan chains are traced on the placed DEFs, before hold buffers sit in
# the shift paths
$(TOP_BUILD)/iq_top_placed.def: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_write_def.tcl RUN_LOG_NAME_STEM=3_def \
		TOP_STAGE=3_place TOP_DEF=$(abspath $@)

top-check: $(TOP_BUILD)/iq_top_placed.def $(SLICE_BUILD)/iq_slice_placed.def
	python3 scripts/check_top.py $(TOP_BUILD)/iq_top_placed.def --slice-def $(SLICE_BUILD)/iq_slice_placed.def

# Whole sign-off of the top, after the slice's own whole run, then the
# project's checks on the routed top with flat timing over both levels
TOP_SIGNOFF ?= build/signoff/iq_top
SLICE_SIGNOFF ?= build/signoff/iq_slice

top-signoff:
	signoff run signoff/iq_top.toml -j $(TOP_THREADS) --out $(TOP_SIGNOFF)

top-check-final:
	python3 scripts/check_top.py $(TOP_BUILD)/iq_top_final.def \
		--slice-def build/iq_slice/flow/results/asap7/iq_slice/base/6_final.def \
		--flat $(TOP_SIGNOFF) $(SLICE_SIGNOFF)
