# Post-CTS repair

# Stitch the scan chains again by clock leaf
source [file join [file dirname [info script]] top_scan_restitch.tcl]

# Move far clock gates next to the buffer they drive
# A clock gate is an x1 cell that the repairs do not size. Where global
# placement leaves one far from the registers that the tree then clusters,
# its own wire to the subtree's first buffer makes that subtree the latest of
# the tree. The gate's clock input comes from a leaf of large buffers, which
# drives the longer wire instead.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_reach [expr {$::env(CLOCK_GATE_REACH) * $micron}]
set gates_moved 0
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set name [$gate getName]
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $gate} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    puts "top_post_cts: $name left in place, it drives [llength $loads] cells, not a single buffer"
    continue
  }
  if {[$gate getPlacementStatus] ne "PLACED"} {
    puts "top_post_cts: $name left in place, its placement is [$gate getPlacementStatus]"
    continue
  }
  set buffer [lindex $loads 0]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set reach [expr {abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y)}]
  if {$reach > $gate_reach} {
    $gate setLocation $buffer_x $buffer_y
    puts "top_post_cts: $name moved [format %.1f [expr {double($reach) / $micron}]] um, beside [$buffer getName]"
    incr gates_moved
  }
}
if {$gates_moved > 0} {
  detailed_placement
}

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
