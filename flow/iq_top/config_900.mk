# Perch-IQ top layout settings of the 900 MHz grade
#
# Read by the ORFS make flow from the repository root. The 850 MHz grade's
# settings hold, with the grade's netlist, constraints and slice views and the
# settings below.

export SYNTH_NETLIST_FILES ?= build/iq_top_900/synth/iq_top.v
SLICE_VIEWS ?= build/iq_slice_900/views
export SLICE_GDS ?= build/iq_slice_900/flow/results/asap7/iq_slice/base/6_final.gds

include flow/iq_top/config.mk

export SDC_FILE = constraints/iq_top_900.sdc
export TOP_SDC = constraints/iq_top_900.sdc

# The clock-gate move keeps its 15 um reach. It was set when one gate cost the
# 850 MHz grade's port registers 61.2 ps against 58.8 ps; the gates left in
# place stand under 15 um, and the 900 MHz grade's sign-off judges the same
# registers against 55.55 ps.
