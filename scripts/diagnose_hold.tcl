# Hold buffers of the top by launching and capturing register group

# Run in the flow's environment with TOP_STAGE naming a routed stage and
# DUMP_DIR the output folder. Each hold buffer's worst early path names the
# registers at its ends, and their clock pins give the arrivals.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef
} else {
  estimate_parasitics -placement
}
source $::env(TOP_CLOCK_GROUPS)
set insertion(arrival_max_rise) [slice_insertion $::env(SLICE_SLOW_LIB)]
set insertion(arrival_min_rise) [slice_insertion $::env(SLICE_FAST_LIB)]

# Name a pin's register group and its clock pin
proc hold_end {pin_name} {
  if {[string match "u_slice*" $pin_name]} {
    set instance [lindex [split $pin_name /] 0]
    return [list "slice edge registers" [get_pins $instance/clk] 1]
  }
  if {![string match "*/*" $pin_name]} {
    return [list ports "" 0]
  }
  set instance [file dirname $pin_name]
  set clock_pin [get_pins -quiet $instance/CLK]
  if {[string match "u_dispatch.*" $instance]} {
    return [list dispatch $clock_pin 0]
  }
  return [list "other top registers" $clock_pin 0]
}

# Clock arrival at a register group's clock pin: the early one is the fast
# corner's, the late one the slow corner's, each with that corner's insertion
# delay inside a slice
proc hold_arrival {clock_pin in_slice property} {
  if {$clock_pin eq ""} {
    return ""
  }
  set arrival [get_property $clock_pin $property]
  if {$in_slice} {
    set arrival [expr {$arrival + $::insertion($property)}]
  }
  return [format %.1f $arrival]
}

# Follow every hold buffer to its path
file mkdir $::env(DUMP_DIR)
set out [open $::env(DUMP_DIR)/hold.tsv w]
set count 0
foreach cell [get_cells hold*] {
  set name [get_full_name $cell]
  set paths [find_timing_paths -through [get_pins $name/A] -path_delay min]
  if {[llength $paths] == 0} {
    puts $out [join [list $name "" "" "" "" "" "" "" "" ""] "\t"]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lassign [hold_end $start] start_group start_clock start_slice
  lassign [hold_end $end] end_group end_clock end_slice
  puts $out [join [list $name $start $end $start_group $end_group \
    [hold_arrival $start_clock $start_slice arrival_min_rise] \
    [hold_arrival $end_clock $end_slice arrival_min_rise] \
    [hold_arrival $start_clock $start_slice arrival_max_rise] \
    [hold_arrival $end_clock $end_slice arrival_max_rise] \
    [format %.1f [get_property $path slack]]] "\t"]
  incr count
}
close $out
puts "diagnose_hold: $count hold buffers traced into $::env(DUMP_DIR)/hold.tsv"
