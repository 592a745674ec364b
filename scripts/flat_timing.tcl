# Flat timing across the hierarchy

# Inputs from the environment
proc fail {message} {
  puts "flat: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input {name} {
  set path [setting $name]
  foreach file $path {
    if {![file readable $file]} {
      fail "$file ($name) is missing"
    }
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
file mkdir $out

# Read cells and both levels' netlists
puts "flat: $mode $corner, reading cells and netlists"
foreach lef [input FLAT_LEFS] {
  read_lef $lef
}
foreach lib [input FLAT_LIBS] {
  read_liberty $lib
}
read_verilog [input FLAT_BLOCK_NETLIST]
read_verilog [input FLAT_TOP_NETLIST]

# Keep the hierarchy, so that each block's SPEF lands on its own instance.
# Flattened, the nets across a block's edge take the top's names and half of
# each such net would go unannotated.
link_design -hier $top

# Find the block's instances by their module, uniquified or not
set instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set reference [get_property $cell ref_name]
  if {$reference eq $block || [string match ${block}_* $reference]} {
    lappend instances [get_full_name $cell]
  }
}
if {![llength $instances]} {
  fail "no instance of $block in $top"
}
puts "flat: [llength $instances] instances of $block: [join $instances {, }]"

# Annotate both levels, the block's SPEF once per instance
set top_spef [input FLAT_TOP_SPEF]
set block_spef [input FLAT_BLOCK_SPEF]
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $block_spef
}

# Count port budgets from the top's own registers, as sign-off does
# Sign-off times the top with the slices as macros, so at_mean_arrival there
# ranks the top's registers alone. Flat, the procedure that the constraints
# source would rank the slices' registers too, so it is replaced as soon as
# it is defined, and each register that a budget counts from is noted.
namespace eval flat {
  variable counted {}
}

# Find the clock arrival at each rising-edge register, midway between early
# and late, by name
proc flat::arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict set found [get_full_name $pin] [list $time $pin]
  }
  return $found
}

proc flat::own {arrivals} {
  dict filter $arrivals script {name entry} {
    expr {[lsearch -exact $::instances [lindex [split $name /] 0]] < 0}
  }
}

# Find the register nearest the mean, ties taken by name, and return its
# name, arrival and pin with the mean and the count
proc flat::nearest {arrivals} {
  if {![dict size $arrivals]} {
    return {}
  }
  set sum 0.0
  dict for {name entry} $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set ranked {}
  dict for {name entry} $arrivals {
    lappend ranked [list [expr {abs([lindex $entry 0] - $mean)}] $name {*}$entry]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name time pin
  return [list $name $time $pin $mean [dict size $arrivals]]
}

proc flat::at_mean_arrival {clock} {
  set_propagated_clock [all_clocks]
  set chosen [nearest [own [arrivals $clock]]]
  if {![llength $chosen]} {
    fail "$clock reaches no register of $::top's own"
  }
  return [list -clock $clock -reference_pin [lindex $chosen 2]]
}

# Replace the procedure once a sourced file defines it, and note the budgets
rename ::source ::flat::real_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat::real_source {*}$args]]
  if {[info procs ::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival {}
    interp alias {} ::at_mean_arrival {} ::flat::at_mean_arrival
    puts "flat: port budgets count from the nearest register of $::top's own, not of both levels"
  }
  return $result
}

proc flat::budget {command args} {
  variable counted
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    if {[regexp {_p_Clock$} $clock]} {
      set clock [get_name $clock]
    }
    set pin [lindex $args $at+1]
    if {![regexp {_p_Pin$} $pin]} {
      set pin [get_pins $pin]
    }
    dict set counted $clock [get_full_name $pin] 1
  }
  uplevel 1 [list ::flat::real_$command {*}$args]
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::flat::real_$command
  interp alias {} ::$command {} ::flat::budget $command
}

# Read the mode's constraints behind a built tree, as sign-off does
set ::clock_tree_built 1
read_sdc [input FLAT_SDC]
set_propagated_clock [all_clocks]

# Read the top's SPEF again, because a set_load after the parasitics is
# otherwise timed on the old load
read_spef $top_spef

# Report the annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no summary in the parasitic annotation report"
}

# Count the unannotated drivers that have loads, since an unused adder
# output or an unread input port has no wire and needs no parasitics. A name
# that is not found counts as loaded.
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loaded $name
      break
    }
  }
}
set stream [open $out/annotation.rpt w]
puts $stream $annotation
puts $stream "Unannotated drivers with loads: [llength $loaded]"
foreach name $loaded {
  puts $stream " $name"
}
close $stream

# Summarize slack
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

set stream [open $out/summary.tsv w]
puts $stream "mode\t$mode"
puts $stream "corner\t$corner"
puts $stream "instances\t[join $instances ,]"
puts $stream "unannotated_drivers\t$unannotated"
puts $stream "unannotated_loaded_drivers\t[llength $loaded]"
puts $stream "partially_annotated_drivers\t$partial"
puts $stream "setup_wns_ps\t[format %.1f $setup_wns]"
puts $stream "setup_tns_ps\t[format %.1f $setup_tns]"
puts $stream "setup_failing_endpoints\t$setup_failing"
puts $stream "hold_wns_ps\t[format %.1f $hold_wns]"
puts $stream "hold_tns_ps\t[format %.1f $hold_tns]"
puts $stream "hold_failing_endpoints\t$hold_failing"
close $stream
puts "flat: $mode $corner setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps, $setup_failing failing"
puts "flat: $mode $corner hold WNS [format %.1f $hold_wns] ps, TNS [format %.1f $hold_tns] ps, $hold_failing failing"

# Write where the port budgets count from, with the nearest register of the
# top's own and of both levels and the mean of each
set stream [open $out/references.tsv w]
puts $stream "clock\tscope\tregister\tarrival_ps\tmean_ps\tregisters"
foreach clock [lsort [dict keys $flat::counted]] {
  set all [flat::arrivals $clock]
  set block [flat::nearest [flat::own $all]]
  set both [flat::nearest $all]
  foreach name [dict keys [dict get $flat::counted $clock]] {
    set time [expr {[dict exists $all $name] ? [format %.3f [lindex [dict get $all $name] 0]] : "none"}]
    puts $stream "$clock\tcounted\t$name\t$time\t[format %.3f [lindex $block 3]]\t[lindex $block 4]"
    puts "flat: $mode $corner $clock budgets count from $name at $time ps"
  }
  foreach scope {block levels} row [list $block $both] {
    lassign $row name time pin mean count
    puts $stream "$clock\t$scope\t$name\t[format %.3f $time]\t[format %.3f $mean]\t$count"
  }
  puts "flat: $mode $corner $clock mean [format %.1f [lindex $block 3]] ps over [lindex $block 4] registers of $top,\
    [format %.1f [lindex $both 3]] ps over [lindex $both 4] of both levels"
}
close $stream

# Write the worst paths, one per endpoint, in each group
set fields {slew cap fanout}
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 3
}
set stream [open $out/setup.rpt w]
puts $stream $text
close $stream
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 3
}
set stream [open $out/hold.rpt w]
puts $stream $text
close $stream

# Write the core clock's arrival at every flop
# Early and late arrivals are the tree's latency from the clk port with the
# constraints' derates, one line per clock pin, listed by level.
set stream [open $out/clock_arrival.tsv w]
puts $stream "level\tpin\tedge\tearly_ps\tlate_ps"
set count 0
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set level top
    foreach instance $instances {
      if {[string first $instance/ $name] == 0} {
        set level $instance
        break
      }
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    puts $stream "$level\t$name\t$edge\t$early\t$late"
    incr count
  }
}
close $stream
puts "flat: $mode $corner clock arrival at $count flops of clk"

puts "flat: $mode $corner reports in $out"
