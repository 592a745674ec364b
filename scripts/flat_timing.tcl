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

# Write the worst paths, one per endpoint, in each group
set fields {slew cap fanout}
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 1
}
set stream [open $out/setup.rpt w]
puts $stream $text
close $stream
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 1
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
