# Placement regions of the spine
#
# Each region takes its registers and clock gates by instance name, then the
# logic cells whose every reader already lies in that region, so that a
# register's input logic moves with it, except the counter read select,
# which is left to the placer. Steering, the allocator and the kill
# registers take the middle of the spine; each slice's counters sit opposite
# that slice, against the spine's edge; the bus slave and the hclk logic take
# the west end. Regions are closed to all other cells, so each is sized from
# its own cells at a fixed density, the bus region with a least width, and
# the rest of the spine stays open.
#
# The lane FIFOs have no region. Held at the middle with the steering logic,
# their wakeup compares and the crossbar behind them missed setup by 245 ps at
# placement (buses from the far slices into the middle and the crossbar back
# out to the far slices); left free, the placer spreads each lane's words
# along the spine, rename ports stay over the middle, and placement meets.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set density 0.55
set edge_band [expr {round(6.0 * $dbu)}]

# Find the spine between the two rows of slices
set spine_bottom [$core yMin]
set spine_top [$core yMax]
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
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set spine_bottom [expr {$spine_bottom + $halo}]
set spine_top [expr {$spine_top - $halo}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {($spine_bottom + $spine_top) / 2}]

# Name the groups by their registers
# Names are matched without the escapes that the netlist puts before brackets.
set patterns [list \
  dispatch {^(u_dispatch|u_column_alloc|u_report_filter|u_core_reset_sync|startup_q|core_reset_n_q)\.?} \
  bus {^(u_ahb_slave|u_counter_bridge|u_fabric_reset_sync|u_core_reset_to_fabric|u_fabric_reset_to_core)\.}]
for {set slice 0} {$slice < 8} {incr slice} {
  set counters [join [list $slice [expr {$slice + 8}] [expr {$slice + 16}]] |]
  lappend patterns counters$slice "^u_counters\\.g_counter\\\[($counters)\\\]\\."
}

set group_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {group pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict set group_of $inst $group
      break
    }
  }
}
foreach {group pattern} $patterns {
  if {[llength [lsearch -all [dict values $group_of] $group]] == 0} {
    error "region $group: no instance matches $pattern"
  }
}

# Mark the logic that the counter values drive
# The counter read select feeds only the bridge's data register, so the
# rule below would draw all of it into the bus region at the west end, and
# every counter bit would cross the spine. The cone of the count registers
# stays out of the bus region and is placed freely. The pending carries
# are not followed, so the bridge's handshake logic stays in the region.
set counter_logic [dict create]
set frontier {}
dict for {inst group} $group_of {
  if {[string match counters* $group] && [[$inst getMaster] isSequential] &&
      [string match "*count_q*" [$inst getName]]} {
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set reader [$load getInst]
        if {[[$reader getMaster] isSequential]} continue
        if {[dict exists $counter_logic $reader]} continue
        dict set counter_logic $reader 1
        lappend next $reader
      }
    }
  }
  set frontier $next
}
set kept_out [dict create]

# Add the logic whose readers all lie in one group
for {set pass 0} {$pass < 24} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $group_of $inst]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set found ""
    set alone 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        set alone 0
        break
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        set reader [$load getInst]
        if {![dict exists $group_of $reader]} {
          set alone 0
          break
        }
        set group [dict get $group_of $reader]
        if {$found eq ""} {
          set found $group
        } elseif {$found ne $group} {
          set alone 0
          break
        }
      }
      if {!$alone} break
    }
    if {$alone && $found eq "bus" && [dict exists $counter_logic $inst]} {
      set alone 0
      dict set kept_out $inst 1
    }
    if {$alone && $found ne ""} {
      dict set group_of $inst $found
      incr added
    }
  }
  if {$added == 0} break
}

puts "regions: [dict size $counter_logic] cells in the count registers' cone, [dict size $kept_out] kept out of the bus region"

# Sum each group's cell area
set area {}
set members {}
dict for {inst group} $group_of {
  set master [$inst getMaster]
  dict incr area $group [expr {[$master getWidth] * [$master getHeight]}]
  dict lappend members $group $inst
}

proc make_region {block name box insts} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  foreach inst $insts {
    $region addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "region %s: %d cells in %.1f x %.1f um at %.1f %.1f" $name [llength $insts] \
    [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}] \
    [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]]
}

# Put the dispatch group at the middle, clear of both edge bands
set height [expr {$spine_top - $spine_bottom - 2 * $edge_band}]
set width [expr {round([dict get $area dispatch] / $density / $height)}]
make_region $block dispatch [list [expr {$middle_x - $width / 2}] [expr {$spine_bottom + $edge_band}] \
  [expr {$middle_x + $width / 2}] [expr {$spine_top - $edge_band}]] [dict get $members dispatch]

# Put the bus slave at the west end
# Without the counter select the group needs under 2 um of width, where a
# row holds one flop beside its end cap and tap and the legalizer could not
# always place them, so the region keeps at least 4 um, two scan flops a row.
set height [expr {$spine_top - $spine_bottom}]
set width [expr {max(round([dict get $area bus] / $density / $height), round(4.0 * $dbu))}]
make_region $block bus [list [$core xMin] $spine_bottom [expr {[$core xMin] + $width}] $spine_top] [dict get $members bus]

# Put each slice's counters in the edge band that faces the slice
for {set slice 0} {$slice < 8} {incr slice} {
  set center [dict get $columns [expr {$slice % 4}]]
  set width [expr {round([dict get $area counters$slice] / $density / $edge_band)}]
  if {$slice < 4} {
    set box [list [expr {$center - $width / 2}] [expr {$spine_top - $edge_band}] [expr {$center + $width / 2}] $spine_top]
  } else {
    set box [list [expr {$center - $width / 2}] $spine_bottom [expr {$center + $width / 2}] [expr {$spine_bottom + $edge_band}]]
  }
  make_region $block counters$slice $box [dict get $members counters$slice]
}
