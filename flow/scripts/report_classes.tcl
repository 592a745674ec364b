# Endpoint slack of one stage and mode

# Run in the flow's environment with CLASS_STAGE (such as 3_place), CLASS_SDC
# (a mode's constraints), CLASS_LIMIT (ps) and CLASS_FILE set. Each endpoint
# whose worst setup slack at the slow corner lies under the limit gets one line:
# slack, startpoint and endpoint. From the clock tree on, the clock is
# propagated. Wires come from CLASS_SPEF, else the stage's extraction, else
# from global route, else from placement.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CLASS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {[info exists ::env(LAYER_PARASITICS_FILE)] && [file exists $::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read the mode's constraints alone
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(CLASS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Read or estimate the wires
# CLASS_SPEF reads another extraction of the same layout, such as sign-off's.
set spef $::env(RESULTS_DIR)/$stage.spef
set wires placement
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLASS_SPEF)
  }
  set wires [file tail $::env(CLASS_SPEF)]
} elseif {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set wires extraction
} elseif {[string match 5_1* $stage]} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  estimate_parasitics -placement
}

# Write every endpoint under the limit
set limit $::env(CLASS_LIMIT)
set corner [lindex $::env(CORNERS) 0]
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max [expr {$limit * 1.0}]]
set report [open $::env(CLASS_FILE) w]
puts $report "# $stage [file tail $::env(CLASS_SDC)] $corner wires=$wires worst=[format %.1f [worst_slack -max -corner $corner]]"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
}
close $report
puts "report_classes: [llength $paths] endpoints under $limit ps in $::env(CLASS_FILE)"
