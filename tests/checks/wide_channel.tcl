# Bad top floorplan: engine 1 moved 6 um north
# The channel check must find the channel between engines 0 and 1 over 12 um.
# Usage: INPUT=.../5_place.odb OUTPUT=build/tests/wide_channel.odb openroad -exit tests/checks/wide_channel.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set inst [$block findInst u_engine1]
set dbu [$block getDbUnitsPerMicron]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 6 * $dbu}]
$inst setPlacementStatus FIRM
puts "wide_channel: moved u_engine1 6 um north"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
