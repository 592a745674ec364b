# Scan chain stitch

# The placed scan flops are shared out by x into equal bands, one chain each,
# west to east. A chain runs north through the west half of its band and back
# south through the east half, so both of its ends lie near the pin edge. Rows
# of flops are visited in a snake within each half. ASAP7's scan flop has only
# QN, so each flop inverts the chain once.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SLICE_SCAN_CHAINS)
set chain_limit $::env(SLICE_SCAN_CHAIN_LIMIT)
set row_band [expr {4 * 0.27}]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
  error "scan_stitch: $flop_count flops do not fit $chain_count chains of $chain_limit"
}

# Order one half band in a snake of row bands
proc snake {flops row_band northward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / $row_band))}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Drive a scan port through a buffer of its own
# Every switching port has a buffer beside its pin, as the flow's other ports
# do. Detailed placement moves the buffer onto a legal site.
proc buffer_port {block port_name net} {
  set port [$block findBTerm $port_name]
  set old_net [$port getNet]
  $port disconnect
  if {$old_net ne "NULL"} {
    drop_port_driver $old_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${port_name}_buffer"]
  set port_net [odb::dbNet_create $block "${port_name}_port"]
  if {[$port getIoType] eq "INPUT"} {
    $port connect $port_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
  }
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
}

# Remove the tie and buffers that drove a port alone, or its empty net
proc drop_port_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set terms [$net getITerms]
    if {![llength $terms]} {
      odb::dbNet_destroy $net
      return
    }
    set driver [lindex $terms 0]
    if {[llength $terms] > 1 || ![$driver isOutputSignal]} {
      return
    }
    set inst [$driver getInst]
    set next_net "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set next_net [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next_net
  }
}

set by_x [lsort -real -index 1 $flops]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_x $first $last]
  set split [expr {[llength $band] / 2}]
  set order [concat [snake [lrange $band 0 [expr {$split - 1}]] $row_band 1] \
    [snake [lrange $band $split end] $row_band 0]]

  # Stitch scan_in, each QN to the next SI, and the last QN to scan_out
  set net [odb::dbNet_create $block "scan_in_chain$chain"]
  buffer_port $block "scan_in\[$chain\]" $net
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  buffer_port $block "scan_out\[$chain\]" $net

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order] inversions [llength $order]"
  foreach flop $order {
    puts $chain_file [[lindex $flop 0] getName]
  }
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
close $chain_file

# Join the new port buffers to the supplies
global_connect
