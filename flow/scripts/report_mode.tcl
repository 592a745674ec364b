# Timing report of one mode

# Run in the flow's environment with REPORT_STAGE (such as 3_place), REPORT_MODE,
# REPORT_SDC (the grade's constraints of that mode) and REPORT_FILE set. A
# stage from the clock tree on is timed with a propagated clock, and a
# finished one with the flow's extraction at each corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the mode's constraints alone
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(REPORT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Read or estimate the wires
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Write the slack of each corner and the worst paths
set report [open $::env(REPORT_FILE) w]
puts $report "$stage $::env(REPORT_MODE)"
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set worst [format %.1f [worst_slack -$side -corner $corner]]
    set total [format %.1f [total_negative_slack -$side -corner $corner]]
    puts $report "$corner [expr {$side eq "max" ? "setup" : "hold"}] worst $worst total $total"
  }
}
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
puts "report_mode: wrote $::env(REPORT_FILE)"
