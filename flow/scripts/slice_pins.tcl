# Slice pin placement

# Every signal pin sits on the south edge, which faces the top's spine. The
# groups run west to east in the order of the data flow, and clk sits at the
# middle of the edge so that the tree starts at the centre of the slice.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set middle [expr {($die_left + $die_right) / 2.0}]

# Find the pin layer's tracks
set pin_layer M5
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $found]} {
      error "slice_pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Collect the groups
set dispatch [ports_in_order {disp_valid disp_column* disp_data* free_count*}]
set issue [ports_in_order {iss_valid iss_data* event_replay event_kill_count*}]
set wakeup_out [ports_in_order {wk_out_valid wk_out_tag* wk_out_vector* wk_out_latency*}]
set wakeup_in {}
for {set bus 0} {$bus < 7} {incr bus} {
  lappend wakeup_in "wk_in_valid\[$bus\]"
  for {set bit [expr {8 * $bus}]} {$bit < 8 * $bus + 8} {incr bit} { lappend wakeup_in "wk_in_tag\[$bit\]" }
  for {set bit [expr {16 * $bus}]} {$bit < 16 * $bus + 16} {incr bit} { lappend wakeup_in "wk_in_vector\[$bit\]" }
  for {set bit [expr {2 * $bus}]} {$bit < 2 * $bus + 2} {incr bit} { lappend wakeup_in "wk_in_latency\[$bit\]" }
}
set kill [ports_in_order {kill_mask* clear_mask* rst_n scan_en scan_in* scan_out*}]

set west [concat $dispatch {{}} $issue {{}} $wakeup_out]
set east [concat $wakeup_in {{}} $kill]

# Spread each half evenly on the tracks
# An empty name is a gap of one slot between groups.
set edge_keepout 2.0
set clock_keepout 1.0
set west_span [expr {$middle - $clock_keepout - $die_left - $edge_keepout}]
set east_span [expr {$die_right - $edge_keepout - $middle - $clock_keepout}]
set slots [expr {max([llength $west], [llength $east])}]
set slot [expr {min($west_span, $east_span) / $slots}]
if {$slot < 2 * $track_pitch} {
  error "slice_pins: [expr {2 * $slots}] pins do not fit on the south edge"
}
puts "slice_pins: [llength $west] west and [llength $east] east slots, one every [format %.3f $slot] um on $pin_layer"

proc on_track {x origin pitch} {
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

# Place clk at the middle
place_pin -pin_name clk -layer $pin_layer -location [list [on_track $middle $track_origin $track_pitch] $die_bottom] -force_to_die_boundary

# Place the west half outwards from clk
set x [expr {[on_track $middle $track_origin $track_pitch] - $clock_keepout}]
foreach name [lreverse $west] {
  set x [expr {$x - $slot}]
  if {$name ne ""} {
    place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x $track_origin $track_pitch] $die_bottom] -force_to_die_boundary
  }
}

# Place the east half outwards from clk
set x [expr {[on_track $middle $track_origin $track_pitch] + $clock_keepout}]
foreach name $east {
  set x [expr {$x + $slot}]
  if {$name ne ""} {
    place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x $track_origin $track_pitch] $die_bottom] -force_to_die_boundary
  }
}

# Check that no port was missed
set open_ports [lmap term [$block getBTerms] {
  expr {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ni {POWER GROUND} ? [$term getName] : [continue]}
}]
if {[llength $open_ports]} {
  error "slice_pins: ports without a place: $open_ports"
}
