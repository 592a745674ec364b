# Slice timing constraints of the 900 MHz grade
#
# The layout flow of the grade reads this file; the mode files of the grade
# source it. Every budget follows from the 1,111 ps period in iq_slice.sdc.
set grade_period 1111

source [file join [file dirname [info script]] iq_slice.sdc]
