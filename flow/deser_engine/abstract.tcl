# Engine abstract for the top
# The LEF, and the timing model of the corner that CORNER names, which the
# top synthesizes, places and is signed off against. Each corner's model is
# written in a session of its own, since with several corners loaded every
# model takes the slow clock-to-output. The models are written without the
# port drivers, because the top's own cells drive the engine's pins.

set level deser_engine
set input $::env(ABSTRACT_SOURCE)
set writing_timing_model 1
if {$input ni {5_1_global 5_place 5_stitch}} {
  set ::clock_tree_built 1
}
source flow/common/open.tcl

# Placed databases take estimated wires and ideal clocks, later ones their
# tree, and the final one its extracted parasitics
if {$input eq "9_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/9_final.spef
} elseif {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/deser_engine.lef
  puts "abstract: wrote $build/deser_engine.lef from $input"
}
write_timing_model -library_name deser_engine_$role -cell_name deser_engine $build/deser_engine_$role.lib
puts "abstract: wrote $build/deser_engine_$role.lib from $input"
