# Input port buffers after repair

# Timing repair at global route can take out an input port's buffer and leave
# the port driving logic directly, which no sign-off allows. Put a buffer back
# in front of every such load, next to the port, and route the change.
set block [ord::get_db_block]
set port_buffers 0

global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }

  # Collect the loads that are not buffers
  set bare_loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    if {![string match "BUF*" [$master getName]]} {
      lappend bare_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $bare_loads] == 0} {
    continue
  }

  # Buffer them at the port
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  incr port_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $bare_loads] \
    -location [list $x $y] -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  puts "top_port_buffers: buffered [$bterm getName] ahead of [llength $bare_loads] loads"
}

detailed_placement
global_route -end_incremental
puts "top_port_buffers: $port_buffers ports buffered again"
