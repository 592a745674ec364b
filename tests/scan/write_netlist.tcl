# Netlist of a placed or routed design

# Physical-only cells carry no logic and have no simulation models.
read_db $::env(SCAN_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
puts "write_netlist: [file tail $::env(SCAN_ODB)] written to $::env(SCAN_NETLIST)"
