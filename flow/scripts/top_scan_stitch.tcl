# Scan chain stitching by location
#
# Core-domain flops form chains 32 to 39, split by x along the spine, and
# fabric flops form chain 40. Within a chain the flops run in bands of rows,
# back and forth. No chain ends on a synchronizer's first stage, whose only
# reader must be its second stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set first_core_chain 32
set fabric_chain 40
set max_length 1000
set band_height 2.7

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# New nets get names without brackets, which parasitics files would read as
# bus bits.
proc port_net {block name chain} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_in"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst chain position} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "scan_chain${chain}_${position}"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  switch -- $root {
    clk { lappend core_flops $entry }
    hclk { lappend fabric_flops $entry }
    default { error "flop [$inst getName] has no clock from a port ($root)" }
  }
}
puts "scan stitch: [llength $core_flops] core flops, [llength $fabric_flops] fabric flops"

# Split the core flops by x into equal chains
set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $per_chain}]
  dict set chains [expr {$first_core_chain + $chain}] [lrange $core_flops $first [expr {$first + $per_chain - 1}]]
}
dict set chains $fabric_chain $fabric_flops

dict for {chain members} $chains {
  if {[llength $members] == 0} {
    error "scan chain $chain is empty"
  }
  if {[llength $members] > $max_length} {
    error "scan chain $chain has [llength $members] flops, over $max_length"
  }

  # Order the chain in bands of rows, back and forth
  set bands {}
  foreach entry $members {
    dict lappend bands [expr {int([lindex $entry 2] / $band_height)}] $entry
  }
  set order {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap entry $row { lindex $entry 0 }]
    set forward [expr {!$forward}]
  }

  # Keep a synchronizer's first stage off the chain's end
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_q* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # Wire scan_in, the flops and scan_out
  set previous [port_net $block "scan_in\[$chain\]" $chain]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst $chain [incr position]]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $out_port connect $previous
  puts "scan chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
}
