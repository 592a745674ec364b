# Scan flop swap
#
# Every plain rising flop of the top becomes its scan twin, with SE on scan_en
# and SI left open until the chains are stitched after global placement. The
# twin has more pins than the plain flop, so each one is made anew under the
# same name and rewired.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swaps {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} $name -> drive vt]} {
    lappend swaps [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  }
}

foreach swap $swaps {
  lassign $swap inst master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $swaps] flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# Apply the router's own settings, which the database keeps for later stages
if {[info exists ::env(TOP_TOOL_SETTINGS)] && $::env(TOP_TOOL_SETTINGS) ne ""} {
  source $::env(TOP_TOOL_SETTINGS)
}
