# Scan flop swap

# Every flop becomes the LVT scan flop of its drive strength, with SE on
# scan_en. SDFH has one pin more than DFFHQN, so swapMaster refuses it: each
# flop is made anew under its own name and takes over the old one's nets.
# SI stays open until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} net $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Check that no plain flop is left
set plain [lmap inst [$block getInsts] {
  expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain]} {
  error "scan_swap: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops swapped to SDFH, SE on [$scan_enable getName]"
