# Top clock groups

# Register groups of the clock schedule, by the first part of the flop's
# name. The slices are a group of their own, timed at their clk pins plus the
# insertion delay inside the slice.
set ::clock_groups {
  lane_fifo      {g_lane*}
  dispatch       {u_dispatch.*}
  column_alloc   {u_column_alloc.*}
  report_filter  {u_report_filter.*}
  counters       {u_counters.*}
  counter_bridge {u_counter_bridge.*}
  reset_sync     {u_*reset*}
  top_control    {*}
}

# Read the insertion delay inside a slice from its timing view
proc slice_insertion {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]+)"\)} $text -> values]} {
    error "top_clock_groups: no max_clock_tree_path in $lib_file"
  }
  set values [split $values ,]
  return [expr {[lindex $values [expr {[llength $values] / 2}]] * 1.0}]
}

# Name the group of a register by its instance name
proc clock_group_of {name} {
  foreach {group pattern} $::clock_groups {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return top_control
}

# Collect the late clock arrival of every register and slice clock pin on clk
proc clock_arrivals {insertion} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[string match u_slice* $instance]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    dict lappend arrivals [clock_group_of $instance] $arrival
  }
  foreach pin [get_pins u_slice*/clk] {
    dict lappend arrivals slices [expr {[get_property $pin arrival_max_rise] + $insertion}]
  }
  return $arrivals
}

# Print each group's window, and the spread over all groups
proc report_clock_groups {title insertion} {
  set arrivals [clock_arrivals $insertion]
  set all {}
  puts "clock groups: $title"
  puts [format "  %-15s %6s %8s %8s %8s" group flops early mean late]
  foreach group [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $group]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "  %-15s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
      [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
    lappend all {*}$values
  }
  set all [lsort -real $all]
  puts [format "  %-15s %6d %8.1f %8s %8.1f  spread %.1f" all [llength $all] [lindex $all 0] "" \
    [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  return $arrivals
}
