# Engine abstract for the top
# The LEF, and the timing model of the corner that CORNER names, which the
# top synthesizes, places and is signed off against. Each corner's model is
# written in a session of its own, since with several corners loaded every
# model takes the slow clock-to-output. The models are written without the
# port drivers, because the top's own cells drive the engine's pins.

set level deser_engine
set input $::env(ABSTRACT_SOURCE)
set writing_timing_model 1
source flow/common/open.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/deser_engine.lef
  puts "abstract: wrote $build/deser_engine.lef from $input"
}
write_timing_model -library_name deser_engine_$role -cell_name deser_engine $build/deser_engine_$role.lib
puts "abstract: wrote $build/deser_engine_$role.lib from $input"
