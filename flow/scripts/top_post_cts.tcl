# Post-CTS repair

# Stitch the scan chains again by clock leaf
source [file join [file dirname [info script]] top_scan_restitch.tcl]

# Read the constraints again with the tree built, so that every port budget
# counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Report the tree before repair, and the schedule's register groups
report_clock_skew
report_clock_min_period
source $::env(TOP_CLOCK_GROUPS)
report_clock_groups built [slice_insertion $::env(SLICE_SLOW_LIB)]

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
