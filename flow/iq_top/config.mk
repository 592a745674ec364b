# Perch-IQ top layout settings
#
# Read by the ORFS make flow from the repository root. Paths are relative to it.

export PLATFORM = asap7
export DESIGN_NAME = iq_top
export DESIGN_NICKNAME = iq_top

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= build/iq_top/synth/iq_top.v
export SDC_FILE = constraints/iq_top.sdc
export TOP_SDC = constraints/iq_top.sdc

# Libraries
# LVT gives every cell. The clock-gate wrapper names the RVT gate, so its
# views are read too, and nothing else in RVT is used.
export ASAP7_USE_VT = LVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The platform's list is replaced, not extended. DFFHQx4 has no scan twin,
# negative-edge and set-reset flops have none either, and RVT stays out.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* \
  DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

# Slice views
SLICE_VIEWS ?= build/iq_slice/views
export SLICE_LEF ?= $(SLICE_VIEWS)/iq_slice.lef
export SLICE_GDS ?= build/iq_slice/flow/results/asap7/iq_slice/base/6_final.gds
export SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/iq_slice_slow.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEWS)/iq_slice_fast.lib
export ADDITIONAL_LEFS += $(SLICE_LEF)
export ADDITIONAL_GDS += $(SLICE_GDS)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(SLICE_FAST_LIB)

# Floorplan
# Two rows of four slices flank the spine, which holds the top's own cells.
# The die edge is 2 um from the slices and the channels in a row are 5 um.
# The spine is as tall as its horizontal wiring needs, since only M2, M4 and M6
# run east to west there and nothing but M7 crosses a slice: at 36 um global
# routing overflowed M4 and M6 by 2 to 15%, at 60 um it closes with the cells
# at 30% of the rows. The die follows from the slice's abstract.
export SLICE_EDGE_MARGIN = 2.0
export SLICE_CHANNEL = 5.0
export SPINE_HEIGHT = 60.0
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
export DIE_AREA := $(shell echo $(SLICE_SIZE) | awk '{printf "0 0 %.3f %.3f", 4 * $$1 + 3 * $(SLICE_CHANNEL) + 2 * $(SLICE_EDGE_MARGIN), 2 * $$2 + $(SPINE_HEIGHT) + 2 * $(SLICE_EDGE_MARGIN)}')
export CORE_AREA := $(shell echo $(DIE_AREA) | awk '{printf "1.08 1.08 %.3f %.3f", $$3 - 1.08, $$4 - 1.08}')
export FOOTPRINT_TCL = flow/scripts/top_floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/top_regions.tcl

# Keep the placer's macro halo small, since rows already stop short of the
# slices and the spine needs its full height.
export MACRO_PLACE_HALO = 1 1

# Rows stop where the channels and edge margins begin, so no cell lands beyond
# the reach of a tap.
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = flow/scripts/top_pdn.tcl

# Routing layers
# Top signals use M1 to M7; M8 and M9 carry power only. The global router's
# reserve on each layer is set in its own script.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/scripts/top_fastroute.tcl

# Ports on the north and south edges are on M7, which alone crosses the slices.
# The placement step places the ports again with these layers and the
# floorplan's constraints.
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks

# Placement
export LAYER_PARASITICS_FILE = flow/scripts/top_wire_rc.tcl
export PLACE_DENSITY = 0.60
export PRE_FLOORPLAN_TCL = flow/scripts/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = flow/scripts/top_scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_scan_stitch.tcl
export POST_RESIZE_TCL = flow/scripts/top_place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The builder balances the slices' clock pins by the insertion delay in their
# timing views, so that flops of both levels see the same latency.
# A 25 ps limit with a 30 ps slew aim clocked the dispatch registers 90 ps
# after the slices' edge registers and lost 210 ps of flat setup, so the tree
# keeps the 40 ps limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
# The post-tree hook first stitches the scan chains again by clock leaf, and
# moves each clock gate that stands over 15 um from the buffer it drives next
# to that buffer. The farthest gate of release 1.1's layout stood 11.7 um off.
export POST_CTS_TCL = flow/scripts/top_post_cts.tcl
export CLOCK_GATE_REACH = 15
export TOP_CLOCK_GROUPS = flow/scripts/top_clock_groups.tcl

# Clock ECO after detailed routing, on extracted wires
# Routing leaves some clock nets much slower than the tree builder's estimate.
# Up to three rounds give every clock net whose wire takes over 20 ps a larger
# driver and double width. One round then puts BUFx2 delay buffers, about
# 20 ps each at SS, in front of leaves more than 20 ps before the median of
# the top's registers. Leaves more than 20 ps after it are left as they are,
# since a larger leaf buffer slows its parent net and every leaf on it.
# Timing is repaired last with 30 ps of setup margin, because the two-corner
# session places the port budgets' reference register up to 20 ps off the
# slow corner's mean, and 10 ps of hold margin.
export POST_DETAIL_ROUTE_TCL = flow/scripts/top_clock_eco.tcl
export CLOCK_ECO_WIRE_LIMIT = 20
export CLOCK_ECO_WIRE_ROUNDS = 3
export CLOCK_ECO_LEAF_ROUNDS = 1
export CLOCK_ECO_WINDOW = 20
export CLOCK_ECO_DELAY_STEP = 20
export CLOCK_ECO_SETUP_MARGIN = 30
export CLOCK_ECO_HOLD_MARGIN = 10

# Routing and finishing
# After the repairs at global route, bare input ports get their buffers back
# and every net is routed again before detailed routing.
export POST_GLOBAL_ROUTE_TCL = flow/scripts/top_post_global_route.tcl
# The RVT clock gates need RVT fillers beside them.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix R,$(FILL_CELLS_T))
export PRE_FINAL_REPORT_TCL = flow/scripts/top_final_rc.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
