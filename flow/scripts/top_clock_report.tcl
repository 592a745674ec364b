# Top clock group report

# Load a stage with the built tree and its wires
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef
} else {
  estimate_parasitics $::env(TOP_PARASITICS)
}

# Report the groups and the worst paths between them
source $::env(TOP_CLOCK_GROUPS)
report_clock_groups $::env(TOP_STAGE) [slice_insertion $::env(SLICE_CLOCK_LIB)]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
