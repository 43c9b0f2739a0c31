# Bad top clock tree: engine 0's clock pin on the clock port's net
# The port skew check must find engine 0's registers far from the top's, since the
# pin skips its own branch of the tree and loads the root net.
# Usage: INPUT=.../6_shift.odb OUTPUT=build/tests/engine_clock_on_root.odb openroad -exit tests/checks/engine_clock_on_root.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set pin [[$block findInst u_engine0] findITerm clk]
set root [[$block findBTerm clk] getNet]
set branch [[$pin getNet] getName]
$pin disconnect
$pin connect $root
puts "engine_clock_on_root: moved u_engine0/clk from $branch to [$root getName]"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
