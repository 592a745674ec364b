# Slice placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set margin $::env(SLICE_EDGE_MARGIN)
set channel $::env(SLICE_CHANNEL)

# Find the slices by their master
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "slice instance [$inst getName] has no index"
    }
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "expected 8 slices, found [dict size $slices]"
}

# Find the slice's pin edge from its signal pins
set master [[dict get $slices 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pin_y_sum 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    set pin_y_sum [expr {$pin_y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr pin_count
  }
}
set pins_north [expr {$pin_y_sum / $pin_count > $height / 2}]
puts "slice $width x $height um, pin edge [expr {$pins_north ? {north} : {south}}]"

# Turn every pin edge to the spine
# Slices 0 to 3 form the upper row and 4 to 7 the lower, west to east.
if {$pins_north} {
  set upper_orient MX
  set lower_orient R0
} else {
  set upper_orient R0
  set lower_orient MX
}
set row_width [expr {4 * $width + 3 * $channel}]
set first_x [expr {($die_left + $die_right - $row_width) / 2}]
set upper_y [expr {$die_top - $margin - $height}]
set lower_y [expr {$die_bottom + $margin}]
set site_width 0.054
set row_height 0.270

dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set x [expr {$first_x + $column * ($width + $channel)}]
  set x [expr {round($x / $site_width) * $site_width}]
  if {$index < 4} {
    set y [expr {floor($upper_y / $row_height) * $row_height}]
    set orient $upper_orient
  } else {
    set y [expr {ceil($lower_y / $row_height) * $row_height}]
    set orient $lower_orient
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}
