# Top floorplan
#
# The slices are placed before the ports, so that the pin placer sees which
# edges the slices cover.

source [file join [file dirname [info script]] top_macros.tcl]
source [file join [file dirname [info script]] top_pins.tcl]
