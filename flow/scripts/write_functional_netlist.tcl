# Functional netlist for equivalence

# The scan outputs are left out, since the RTL drives them with constants and
# the chains replace those. Taps are physical only.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
puts "write_functional_netlist: wrote $::env(NETLIST)"
