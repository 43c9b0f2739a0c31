# Netlist of a stitched level for the scan shift simulation
# Expects DATABASE and NETLIST. Tap and filler cells have no logic and no
# model.

read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST)
puts "scan_shift: wrote $::env(NETLIST) from $::env(DATABASE)"
