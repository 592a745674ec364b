# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]

# Connect cells and slices to the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid of the spine
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand every 10.8 um. Each one stacks vias down to every rail,
# which closes M3 and M4 tracks along it, and at a 5.4 um pitch those columns
# held the last global-route overflow in the middle of the spine, most of it
# at x 195.8 um. The offset leaves that column out.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.700
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Strap M7 over the spine and across every slice
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Strap M8 across the die
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Strap M9 under each column of bumps
# The bumps sit on a 50 um array centred on the die, VDD and VSS alternating by
# column, so each rail repeats every 100 um. Three straps span each 16 um pad.
set bump_pitch 50.0
set columns [expr {int(($die_width - 10.0) / $bump_pitch) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
foreach net {VDD VSS} shift {0.0 50.0} {
  foreach side {-5.6 0.0 5.6} {
    set offset [expr {$first_column + $shift + $side - $core_left}]
    add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch [expr {2 * $bump_pitch}] -offset $offset -nets $net
  }
}

# Connect the layers
# Cuts above M6 are set apart so that the deck's via spacing holds.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to each slice's M6 straps
# The halo keeps the spine's M5 and M6 straps 1 um off the slices, since their
# ends in the channels broke corner and metal spacing to the slices' own M6.
define_pdn_grid -name slices -macro -cells iq_slice -voltage_domains CORE -halo 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
