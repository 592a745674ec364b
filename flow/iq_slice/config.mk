# Slice layout settings

SLICE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_SCRIPTS := $(SLICE_HOME)/flow/scripts

export DESIGN_NAME = iq_slice
export DESIGN_NICKNAME = iq_slice
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(SLICE_HOME)/rtl/, \
  iq_slice.v iq_slice_entry.v iq_source_update.v iq_age_matrix.v iq_clock_gate.v)
export SDC_FILE = $(SLICE_HOME)/constraints/iq_slice.sdc

# The flow drops SDC_FILE after placement, so the tree step finds the
# constraints under a name of its own.
export SLICE_SDC_FILE = $(SLICE_HOME)/constraints/iq_slice.sdc

# Libraries
# LVT comes first, so flops, taps and clock buffers are LVT. SLVT is there for
# the wakeup and select loop and stays within 32% of the cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The clock-gate wrapper names the RVT gate, so its views are read too.
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
SLOW_LIB_FILES += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
FAST_LIB_FILES += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

# The typical corner serves only the timing view that the top's power and
# sign-off read.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# The platform's list is replaced, not extended. DFFHQx4 has no scan twin,
# negative-edge and set-reset flops have none either, flops stay LVT, and RVT
# stays out.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* \
  DFFLQ* DFFASRHQN* DHL* DLL* DFFHQN*_SL SDFH*_SL *_ASAP7_75t_R TIEHI*_SL TIELO*_SL

# Floorplan
# The die is 2:1 and the core 52% full with the scan netlist of 24 entries:
# 3,171 um2 of cells (3,166 scan flops) in a core of 110.70 x 55.35 um, that
# is 2,050 sites by 205 rows. The margins of 1.08 and 0.54 um keep the die
# at 2:1 and leave room for the edge rails and pins.
export DIE_AREA = 0 0 112.86 56.43
export CORE_AREA = 1.08 0.54 111.78 55.89
export PRE_FLOORPLAN_TCL = $(SLICE_SCRIPTS)/floorplan_setup.tcl
export FOOTPRINT_TCL = $(SLICE_SCRIPTS)/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(SLICE_SCRIPTS)/slice_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(SLICE_SCRIPTS)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_SCRIPTS)/scan_stitch.tcl
export SLICE_SCAN_CHAINS = 4
export SLICE_SCAN_CHAIN_LIMIT = 1000

# Clock tree
export PRE_CTS_TCL = $(SLICE_SCRIPTS)/clock_tree_setup.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_SCRIPTS)/post_cts_repair.tcl

# Repair
# The setup margin covers the gap between the flow's extraction and sign-off's.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Routing and finishing
export POST_DETAIL_ROUTE_TCL = $(SLICE_SCRIPTS)/route_repair.tcl
# The RVT clock gates need RVT fillers beside them.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix R,$(FILL_CELLS_T))
export SKIP_INCREMENTAL_REPAIR = 0
