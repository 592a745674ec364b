# Top clock ECO after routing

# The tree is built on estimated wires, and routing makes some clock nets much
# slower than estimated. On extracted wires, the slow nets get a larger driver
# and double width, the leaves are moved back into the schedule's window, and
# timing is repaired after.
source $::env(TOP_CLOCK_GROUPS)
set insertion [slice_insertion $::env(SLICE_SLOW_LIB)]
set window $::env(CLOCK_ECO_WINDOW)
set delay_cell BUFx2_ASAP7_75t_L
set delay_step $::env(CLOCK_ECO_DELAY_STEP)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Save the routed design before the ECO
orfs_write_db $::env(RESULTS_DIR)/5_2_route_tree.odb

# Record each instance's master and place
proc placement_snapshot {} {
  set snapshot {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict set snapshot [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
  }
  return $snapshot
}

# Legalize new and resized cells with every other cell held in place, then
# route again each net of a cell that is new, resized or moved, and the nets
# that the caller names
proc legalize_and_route {snapshot touched} {
  set block [ord::get_db_block]
  set locked {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} {
      continue
    }
    if {[lindex [dict get $snapshot $name] 0] eq [[$instance getMaster] getName]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets $touched
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$instance getMaster] getName] [$instance getLocation]]} {
      continue
    }
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  return [llength $nets]
}

# Extract the routed wires for both corners
# Read the constraints again first, so that the port budgets count from the
# mean clock arrival of the tree as it now stands. Read the parasitics once
# for each corner: read once, the fast corner is timed on the wrong ones.
proc extract_routed {name} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
define_process_corner -ext_model_index 0 X
extract_routed 5_2_route_tree
set arrivals [report_clock_groups routed $insertion]

# Center the window on the median of the top's own registers
set top_arrivals {}
dict for {group values} $arrivals {
  if {$group ne "slices"} {
    lappend top_arrivals {*}$values
  }
}
set top_arrivals [lsort -real $top_arrivals]
set center [lindex $top_arrivals [expr {[llength $top_arrivals] / 2}]]
puts "top_clock_eco: window $center +- $window ps"

# Return the clock input pin of a clock buffer or gate
proc clock_input {instance} {
  foreach terminal {A CLK} {
    set iterm [$instance findITerm $terminal]
    if {$iterm ne "NULL"} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  error "top_clock_eco: [$instance getName] has no clock input"
}

# Return the location of an instance in microns
proc location_of {instance} {
  set box [$instance getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# Return the tree root of a clock net: the clock gate that drives it
# through buffers, or the clock port
proc tree_root {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set instance [$output getInst]
    if {![string match BUF* [[$instance getMaster] getName]]} {
      return [$instance getName]
    }
    set net [[$instance findITerm A] getNet]
  }
}

# Next larger size of each clock buffer
set larger {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

# Speed up slow clock wires
# A clock net whose routed wire takes longer than the limit from its driver to
# a load spans too far for its driver or was routed on thin or crowded
# layers. Its driver is sized up one step, and the net gets double width and
# spacing on M4 to M7 and is routed again.
create_ndr -name clock_wide -width {M4:M7 *2} -spacing {M4:M7 *2}
for {set round 1} {$round <= $::env(CLOCK_ECO_WIRE_ROUNDS)} {incr round} {
  set snapshot [placement_snapshot]
  global_route -start_incremental
  set widened {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set output [sta::db_to_sta_pin [$net getFirstOutput]]
    set start [get_property $output arrival_max_rise]
    set slowest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set wire [expr {[get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] - $start}]
        set slowest [expr {max($slowest, $wire)}]
      }
    }
    if {$slowest > $::env(CLOCK_ECO_WIRE_LIMIT)} {
      if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_wide -net [$net getName]
      }
      lappend widened $net
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[dict exists $larger $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        set master [dict get $larger $master]
      }
      puts [format "top_clock_eco: %s takes %.1f ps of wire, widened, driven by %s" [$net getName] $slowest $master]
    }
  }
  set rerouted [legalize_and_route $snapshot $widened]
  puts "top_clock_eco: [llength $widened] slow clock nets widened, $rerouted nets routed again"
  extract_routed 5_2_route_widened_$round
  report_clock_groups "widened, round $round" $insertion
}

# Move the leaves
# Only early leaves are moved. A larger leaf buffer loads and slows the net
# above it and every other leaf on that net, so sizing up late leaves made
# the latest register later still, and a second round made the spread worse.
for {set round 1} {$round <= $::env(CLOCK_ECO_LEAF_ROUNDS)} {incr round} {
  # Collect the leaf nets, which reach registers only, with their tree roots
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    set root [tree_root $net]
    set registers {}
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} {
        incr others
      } elseif {[string match BUF* [$master getName]]} {
        lappend buffers $iterm
      } else {
        lappend registers $iterm
      }
    }
    if {[llength $registers] > 0 && [llength $buffers] == 0 && $others == 0} {
      if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set sum 0.0
      foreach iterm $registers {
        set sum [expr {$sum + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
      }
      lappend leaves [list $net $driver $root [expr {$sum / [llength $registers]}]]
    }
  }
  puts "top_clock_eco: [llength $leaves] leaf nets"

  # Move each early leaf into the window
  # An early leaf's buffer gets delay buffers in front. A late leaf is
  # reported and left as it is.
  set snapshot [placement_snapshot]
  global_route -start_incremental
  set delay_buffers 0
  foreach leaf $leaves {
    lassign $leaf net driver root mean
    if {$root eq "hclk"} {
      continue
    }
    set name [$net getName]
    if {$mean > $center + $window} {
      puts [format "top_clock_eco: late %s at %.1f ps, left as it is" $name $mean]
    } elseif {$mean < $center - $window} {
      set count [expr {int(round(($center - $mean) / $delay_step))}]
      lassign [location_of $driver] x y
      for {set step 1} {$step <= $count} {incr step} {
        set input [clock_input $driver]
        insert_buffer -buffer_cell $delay_cell -load_pins $input -location [list $x $y] \
          -buffer_name clock_eco_delay -net_name clock_eco_delay_net
        set driver [[[[sta::sta_to_db_pin $input] getNet] getFirstOutput] getInst]
        incr delay_buffers
      }
      puts [format "top_clock_eco: early %s at %.1f ps, %d delay buffers" $name $mean $count]
    }
  }

  set rerouted [legalize_and_route $snapshot {}]
  puts "top_clock_eco: $delay_buffers delay buffers, $rerouted nets routed again"
  extract_routed 5_2_route_eco_$round
  report_clock_groups "after round $round" $insertion
}

# Buffer each output port that shares its net with logic
# The scan chains are stitched again after the ports were buffered, and the
# last flop of a chain can also drive logic, which no sign-off allows at a
# port.
set snapshot [placement_snapshot]
global_route -start_incremental
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set readers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr readers
    }
  }
  if {$readers == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
    -location [list $x $y] -buffer_name port_out_buffer -net_name port_out_net
  incr port_buffers
  puts "top_clock_eco: buffered [$bterm getName], which shared its net with $readers readers"
}
set rerouted [legalize_and_route $snapshot {}]
puts "top_clock_eco: $port_buffers output ports buffered, $rerouted nets routed again"

# Repair what the moved clocks and the routed wires left
set snapshot [placement_snapshot]
global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(CLOCK_ECO_SETUP_MARGIN) -hold_margin $::env(CLOCK_ECO_HOLD_MARGIN)
set rerouted [legalize_and_route $snapshot {}]
puts "top_clock_eco: timing repair, $rerouted nets routed again"
extract_routed 5_2_route_repaired
report_clock_groups repaired $insertion
report_worst_slack -max
report_worst_slack -min
