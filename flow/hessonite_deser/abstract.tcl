# Top timing model
# The Liberty model of the corner that CORNER names, timed on the final
# database's extracted wires with each engine as its own model of that
# corner. As at the engine, each corner is written in a session of its own.

set level hessonite_deser
set input 9_final
set ::clock_tree_built 1

# Read the constraints without their port drivers, because the chip's own
# cells drive the block's pins. The model would otherwise carry BUFx4's
# slew into every input's setup and hold.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
source flow/common/open.tcl
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $build/9_final.spef

set output $build/hessonite_deser_$role.lib
write_timing_model -library_name hessonite_deser_$role -cell_name hessonite_deser $output
puts "abstract: wrote $output from $input at $corner"
