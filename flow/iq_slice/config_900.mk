# Slice layout settings of the 900 MHz grade
#
# The 850 MHz grade's settings hold, with the grade's constraints and the
# settings below.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(SLICE_HOME)/constraints/iq_slice_900.sdc
export SLICE_SDC_FILE = $(SLICE_HOME)/constraints/iq_slice_900.sdc
