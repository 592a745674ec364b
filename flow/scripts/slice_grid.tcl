# Slice power grid

# Connect the supply pins of every cell
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Measure the core
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Rails and straps over the whole core
# The M6 straps are the slice's supply pins, where the top's M7 straps land.
set strap_pitch 5.4
define_pdn_grid -name {slice} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {slice} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {slice} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {slice} -layer {M5} -width {0.12} -spacing {0.072} -pitch $strap_pitch -offset {0.300}
add_pdn_stripe -grid {slice} -layer {M6} -width {0.288} -spacing {0.096} -pitch $strap_pitch -offset {0.513}

# Double the straps over the middle half
# The compare and merge array fills the middle of the slice and switches all at
# once, so a second set of straps lies halfway between the first there.
set middle_count [expr {int(round($core_width / 2.0 / $strap_pitch))}]
set middle_offset [expr {0.300 + $strap_pitch / 2.0 + $strap_pitch * floor(($core_width / 4.0) / $strap_pitch)}]
add_pdn_stripe -grid {slice} -layer {M5} -width {0.12} -spacing {0.072} -pitch $strap_pitch \
  -offset $middle_offset -number_of_straps $middle_count
set middle_count [expr {int(round($core_height / 2.0 / $strap_pitch))}]
set middle_offset [expr {0.513 + $strap_pitch / 2.0 + $strap_pitch * floor(($core_height / 4.0) / $strap_pitch)}]
add_pdn_stripe -grid {slice} -layer {M6} -width {0.288} -spacing {0.096} -pitch $strap_pitch \
  -offset $middle_offset -number_of_straps $middle_count

add_pdn_connect -grid {slice} -layers {M1 M2}
add_pdn_connect -grid {slice} -layers {M2 M5}
add_pdn_connect -grid {slice} -layers {M5 M6}
