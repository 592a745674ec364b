# Port placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set margin $::env(SLICE_EDGE_MARGIN)
set channel $::env(SLICE_CHANNEL)

# Take the slice size from its abstract
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    break
  }
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {4 * $width + 3 * $channel}]
set first_x [expr {($die_left + $die_right - $row_width) / 2}]
set middle_x [expr {($die_left + $die_right) / 2}]

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

proc edge_span {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# Put the core clock and reset at the middle of the north edge
set_io_pin_constraint -pin_names clk -region [edge_span top [expr {$middle_x - 0.5}] [expr {$middle_x + 0.5}]]
set_io_pin_constraint -pin_names rst_n -region [edge_span top [expr {$middle_x - 3.0}] [expr {$middle_x - 1.0}]]

# Spread the rename lanes over slices 1 and 2, lane 0 to the west
# Lanes 0 to 3 lie west of the clock and lanes 4 to 7 east of it.
set lane_left [expr {$first_x + $width + $channel}]
set lane_right [expr {$first_x + 3 * $width + 2 * $channel}]
set half_span [expr {$middle_x - 4.0 - $lane_left}]
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane < 4} {
    set low [expr {$lane_left + $lane * $half_span / 4}]
  } else {
    set low [expr {$middle_x + 4.0 + ($lane - 4) * $half_span / 4}]
  }
  set names [ports_in_order [list rn${lane}_valid rn${lane}_data* rn${lane}_credit]]
  set_io_pin_constraint -pin_names $names -region [edge_span top $low [expr {$low + $half_span / 4 - 0.5}]]
  set_io_pin_constraint -pin_names $names -group -order
}

# Put the load-pipe reports at the middle of the south edge
set names [ports_in_order {ld0_* ld1_* ld2_*}]
set_io_pin_constraint -pin_names $names -region [edge_span bottom [expr {$middle_x - 8.0}] [expr {$middle_x + 8.0}]]
set_io_pin_constraint -pin_names $names -group -order

# Put issue ports s and s + 4 under slice column s
for {set column 0} {$column < 4} {incr column} {
  set low [expr {$first_x + $column * ($width + $channel)}]
  set high [expr {$low + $width}]
  if {$column == 1} {
    set high [expr {min($high, $middle_x - 9.0)}]
  }
  if {$column == 2} {
    set low [expr {max($low, $middle_x + 9.0)}]
  }
  foreach slice [list $column [expr {$column + 4}]] {
    set names [ports_in_order [list iss${slice}_valid iss${slice}_data*]]
    set half [expr {($high - $low) / 2}]
    set start [expr {$slice < 4 ? $low : $low + $half}]
    set_io_pin_constraint -pin_names $names -region [edge_span bottom $start [expr {$start + $half - 0.5}]]
    set_io_pin_constraint -pin_names $names -group -order
  }
}

# Put the bus, the fabric clock and scan on the west edge of the spine
set spine_low [expr {$die_bottom + $margin + $height + 1.0}]
set spine_high [expr {$die_top - $margin - $height - 1.0}]
set names [ports_in_order {hclk hresetn ahb_* scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $names -region [edge_span left $spine_low $spine_high]

# Place north and south pins on M7, since wires cross the slices on M7 alone
place_pins -hor_layers M4 -ver_layers M7 -min_distance 3 -min_distance_in_tracks
