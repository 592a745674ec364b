# Scan chains by clock leaf

# Stitch the top's chains again once the tree is built, so that each link
# joins two flops of one leaf net. Stitched by place alone, most links joined
# flops of different leaves, whose clocks part early and differ by up to
# 45 ps at FF, and shift hold took 5,000 buffers. Chains 32 to 39 take the
# core leaves in order of x, chain 40 the fabric leaves. No chain ends on a
# synchronizer's first stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains {32 33 34 35 36 37 38 39}
set fabric_chain 40
set max_length 1000

# Follow a clock net up through buffers and gates to its port
proc restitch_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

# Group the scan flops by leaf net and clock
set leaves [dict create]
set leaf_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set name [$leaf getName]
  if {![dict exists $leaf_root $name]} {
    dict set leaf_root $name [restitch_clock_root $leaf]
  }
  lassign [$inst getLocation] x y
  dict lappend leaves $name [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Place each leaf by the mean of its flops
set core_leaves {}
set fabric_leaves {}
dict for {name members} $leaves {
  set sum 0.0
  foreach entry $members {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set entry [list $name [expr {$sum / [llength $members]}] $members]
  switch -- [dict get $leaf_root $name] {
    clk { lappend core_leaves $entry }
    hclk { lappend fabric_leaves $entry }
    default { error "scan restitch: leaf $name has no clock from a port" }
  }
}

# Order one leaf's flops by nearest neighbour from a starting point
proc restitch_leaf_order {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $members {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order [lindex $entry 0]
    set x [lindex $entry 1]
    set y [lindex $entry 2]
  }
  return $order
}

# Lay the leaves along x and cut the flops into chains of equal length
proc restitch_chains {leaf_list chain_names} {
  set flops {}
  set x 0.0
  set y 0.0
  foreach leaf [lsort -real -index 1 $leaf_list] {
    set members [lindex $leaf 2]
    lappend flops {*}[restitch_leaf_order $members $x $y]
    set last [lindex $flops end]
    lassign [$last getLocation] x y
    set dbu [[$last getBlock] getDbUnitsPerMicron]
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
  }
  set count [llength $chain_names]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  set chains [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $per_chain}]
    dict set chains [lindex $chain_names $index] [lrange $flops $first [expr {$first + $per_chain - 1}]]
  }
  return $chains
}

set chains [restitch_chains $core_leaves $core_chains]
dict set chains $fabric_chain [lindex [restitch_chains $fabric_leaves [list $fabric_chain]] 1]

# Take a net's buffers that read nothing any more, with their nets
proc restitch_sweep {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Find the net that feeds a chain, behind the scan_in port's buffer
proc restitch_head {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan restitch: no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find the pin that a chain's last flop drives: the scan_out port's buffer
# input, or the port
proc restitch_tail {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan restitch: no net on scan_out\[$chain\]"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  return $port
}

# Wire each chain from its head through the flops to its tail
set links 0
dict for {chain order} $chains {
  if {[llength $order] == 0 || [llength $order] > $max_length} {
    error "scan restitch: chain $chain has [llength $order] flops"
  }

  # Keep a synchronizer's first stage off the chain's end
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_q* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan restitch: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  dict set chains $chain $order
  dict set heads $chain [restitch_head $block $chain]
  dict set tails $chain [restitch_tail $block $chain]
}

dict for {chain order} $chains {
  set previous [dict get $heads $chain]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_restitch_[incr links]"]
      $qn connect $previous
    }
  }
  set tail [dict get $tails $chain]
  $tail disconnect
  $tail connect $previous
  puts "scan restitch: chain $chain, [llength $order] flops, last [[lindex $order end] getName]"
}
puts "scan restitch: [dict size $leaves] leaf nets, [restitch_sweep $block] unread buffers removed"
