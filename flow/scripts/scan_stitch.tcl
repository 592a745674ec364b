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
# do. The port keeps its net of the same name, and the buffer's name holds no
# brackets, which parasitics files would read as a bus. Detailed placement moves
# the buffer onto a legal site.
proc buffer_port {block port_name buffer_name net} {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port_name]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    drop_drivers $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
}

# Remove the tie and buffers that drove a net, back to the first shared net
proc drop_drivers {net} {
  set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
  foreach driver $drivers {
    set inst [$driver getInst]
    set inputs [lmap term [$inst getITerms] {
      expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {![llength [$input getITerms]] || ([llength [$input getITerms]] == 1 && ![llength [$input getBTerms]])} {
        drop_drivers $input
        if {![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
          odb::dbNet_destroy $input
        }
      }
    }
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
  buffer_port $block "scan_in\[$chain\]" scan_in_buffer_$chain $net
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
  buffer_port $block "scan_out\[$chain\]" scan_out_buffer_$chain $net

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order] inversions [llength $order]"
  foreach flop $order {
    puts $chain_file [[lindex $flop 0] getName]
  }
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
close $chain_file

# Join the new port buffers to the supplies
global_connect
