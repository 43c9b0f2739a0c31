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

# Widen each obstruction to the whole die. The bloated obstructions end at
# the lowest shape (y 0.043 um in r39, 0.019 in r40), so every rebuild gave
# the top an abstract that differed from the one its layout was made with.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/deser_engine.lef
  set channel [open $build/deser_engine.lef]
  set text [read $channel]
  close $channel
  if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> width height]} {
    error "abstract: no SIZE in $build/deser_engine.lef"
  }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "abstract: no OBS section in $build/deser_engine.lef"
  }
  set obstructions [string range $text $start $end]
  set widened [regsub -all {RECT +\S+ +\S+ +\S+ +\S+ ;} $obstructions "RECT 0 0 $width $height ;"]
  set text [string replace $text $start $end $widened]
  set channel [open $build/deser_engine.lef w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: wrote $build/deser_engine.lef from $input, obstructions over the whole $width x $height um"
}
write_timing_model -library_name deser_engine_$role -cell_name deser_engine $build/deser_engine_$role.lib
puts "abstract: wrote $build/deser_engine_$role.lib from $input"

# write_timing_model gives each clock-to-output arc one table, the engine's
# latest arrival at that output without derates (seen on r34b: 434.4 ps at
# wc_wr_data[78] at SS, where the engine's own early, derated path takes
# 381.5 ps). Hold at the top reads the same table, so the engine's outputs
# reach the top's registers earlier than the top's analysis says. Record,
# for this corner, each output's early derated arrival and its undereated
# late one; the top's timing ECO pads hold at the registers that these
# outputs feed by the difference.
set outputs [get_ports -filter "direction == output" *]
proc output_arrivals {outputs delay} {
  set arrivals [dict create]
  foreach path_end [find_timing_paths -to $outputs -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set port [get_full_name [get_property $path_end endpoint]]
    set points [get_property $path_end points]
    dict set arrivals $port [get_property [lindex $points end] arrival]
  }
  return $arrivals
}
set early [output_arrivals $outputs min]
unset_timing_derate
set late [output_arrivals $outputs max]
if {[dict size $early] < 100} {
  error "abstract: only [dict size $early] outputs have a timed path"
}
set handle [open $build/deser_engine_$role.early w]
puts $handle "# port, early derated arrival (ps), late undereated arrival (ps), from the clock port, $corner, $input"
set worst ""
set gap -1e9
foreach port [lsort -dictionary [dict keys $early]] {
  if {![dict exists $late $port]} {
    error "abstract: $port has an early path but no late one"
  }
  set value [expr {[dict get $late $port] - [dict get $early $port]}]
  if {$value > $gap} {
    set gap $value
    set worst $port
  }
  puts $handle [format "%s %.1f %.1f" $port [dict get $early $port] [dict get $late $port]]
}
close $handle
puts [format "abstract: %s outputs read up to %.1f ps later in the model than on the engine's early path, at %s (%.1f against %.1f ps), over %d outputs" \
  $corner $gap $worst [dict get $late $worst] [dict get $early $worst] [dict size $early]]
