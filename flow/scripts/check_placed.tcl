# Placed design checks

# Run in the flow's environment after global placement and the scan stitch.
# It fails on a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply, and writes the placed DEF.

# Read the design without the flow's copy of the constraints, so that only
# the constraints as written are judged
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set failures {}

# Note each query of the constraints that finds nothing
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::placed_check_$query
  proc ::$query {args} [format {
    set found [::placed_check_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::empty_queries [concat %1$s $args]
    }
    return $found
  } $query]
}
puts "check_placed: reading $::env(SLICE_SDC_FILE)"
read_sdc $::env(SLICE_SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query {}
  rename ::placed_check_$query ::$query
}
foreach query $::empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# Check for unconstrained endpoints and missing port delays
if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained endpoints or missing constraints"
}

# Check every supply pin, and each grid as a floorplan, since global placement
# leaves cells off the rows
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$term getMTerm] getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check_placed: [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    lappend failures "supply $supply: $message"
  }
}

# Check that each macro is placed inside the core, on the grid, and alone
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[$inst isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend failures "macro [$macro getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$macro getName] is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $macro && [$box overlaps [$other getBBox]]} {
      lappend failures "macro [$macro getName] overlaps [$other getName]"
    }
  }
}
puts "check_placed: [llength $macros] macros"

write_def $::env(PLACED_DEF)

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_placed: FAIL $failure"
  }
  exit 1
}
puts "check_placed: PASS"
