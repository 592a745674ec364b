# Timing report of one mode

# Run in the flow's environment with REPORT_ODB, REPORT_SDC and REPORT_FILE set.
# Before the tree the clock is ideal, and after it propagated.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 2_floorplan.sdc
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(REPORT_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(REPORT_FILE) w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    puts $report "$corner $side wns [format %.1f [worst_slack -$side -corner $corner]] tns [format %.1f [total_negative_slack -$side -corner $corner]]"
  }
}
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
