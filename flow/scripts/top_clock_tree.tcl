# Core clock trunk
#
# The core clock enters at the middle of the north edge. A root buffer at the
# middle of the spine drives two branch buffers at the quarter points, and each
# of these two tap buffers at the middle of a slice column, an H-tree in the
# spine. Each tap takes the clock pins of the two slices in its column and the
# spine's flops and clock gates over that column; the tree builder then builds
# the rest below the taps and the clock gates, and balances each slice's pin
# by the insertion delay of its timing view.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]

# Find the slice columns and the middle of the spine
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  regexp {(\d+)$} [$inst getName] -> index
  if {$index < 4} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
  dict set columns [expr {$index % 4}] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set middle_y [expr {($spine_bottom + $spine_top) / 2}]
set middle_x [expr {([dict get $columns 1] + [dict get $columns 2]) / 2}]

# Take every sink off the port's net
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

proc trunk_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  return $output
}

# Build the root, the two branches and the four taps
set root [trunk_buffer $block $trunk_master clk_trunk_root $middle_x $middle_y $clock_net]
set taps {}
foreach side {0 1} {
  set branch_x [expr {([dict get $columns [expr {2 * $side}]] + [dict get $columns [expr {2 * $side + 1}]]) / 2}]
  set branch [trunk_buffer $block $trunk_master clk_trunk_branch$side $branch_x $middle_y $root]
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    dict set taps $column [trunk_buffer $block $trunk_master clk_trunk_tap$column [dict get $columns $column] $middle_y $branch]
  }
}

# Hang each sink on the tap of its column
set bounds [lmap column {0 1 2} { expr {([dict get $columns $column] + [dict get $columns [expr {$column + 1}]]) / 2} }]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index % 4}]
  } else {
    lassign [$inst getLocation] x y
    set column 0
    foreach bound $bounds {
      if {$x >= $bound} {
        incr column
      }
    }
  }
  $iterm connect [dict get $taps $column]
}
puts "clock trunk: [llength $sinks] sinks on four taps"

# Build trees below the taps, below every clock gate and on hclk
set tree_nets [dict values $taps]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [[$block findBTerm hclk] getNet]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [lmap net $tree_nets { $net getName }]]]
