# Timing ECO on the routed database
# Expects LEVEL. ECO_INPUT (8_route unless set) names the routed database and
# ECO_OUTPUT (8_eco unless set) the one to write.

set level $::env(LEVEL)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "8_eco"}]
set ::env(CORNERS) "SS FF"
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$highest -clock M4-$highest
file mkdir $build/reports

if {![grt::have_routes]} {
  error "eco: $input.odb holds no global route"
}

# Take the fill off a final database
remove_fillers

# Extract the routed wires and annotate both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.before.spef
read_spef -corner slow $build/$output.before.spef
read_spef -corner fast $build/$output.before.spef

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the extracted clock wires
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
report_stage ${output}_before

# Note each cell's master and place and each net's pins, to find what the
# repairs touch
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set before_nets [$net getName] [net_signature $net]
}

# Repairs place their cells through the legalizer: start the incremental
# global route first
set congestion [expr {$level eq "hessonite_deser" ? "-allow_congestion" : ""}]
global_route -start_incremental {*}$congestion

# Repair slew, capacitance and setup on the extracted wires. The engine's
# routed wires gave 291 ps of slew where the global route estimated far
# less, which cost 75 ps of setup (r29).
set_placement_padding -global -left 0 -right 0
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100 -max_iterations 300

# Pad each endpoint short of hold at FF with a delay cell ahead of its data
# pin, where its setup slack at SS allows: HB1 to HB4 give about 13, 20, 28
# and 36 ps at FF and twice that at SS
# Repairing the top with 20% slew and capacitance margins and 20 ps of
# setup margin, and padding its endpoints under 8 ps up to 25 ps, took
# 927 buffers and 2,106 pads, and after the route from the guides setup
# read -107.3 ps against -38.6 ps without (r34d)
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 8.0}]
set hold_select $hold_target
set pad_cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 34}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# At the top, the engines' timing models give each output its latest
# arrival, while hold needs the earliest: the engine's views record both for
# each output (deser_engine_<corner>.early). A path that leaves an engine
# is padded by how much earlier the output arrives on the engine's early
# path than the top reads it under its own early derate (0.95), the larger
# of the two corners loaded here.
set engine_margin [dict create]
if {$level eq "hessonite_deser"} {
  foreach role {slow fast} {
    set name build/flow/deser_engine/deser_engine_$role.early
    set handle [open $name]
    set count 0
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line]} { continue }
      if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
        error "eco: cannot read '$line' in $name"
      }
      lassign $line port early late
      set margin [expr {max(0.0, 0.95 * $late - $early)}]
      if {![dict exists $engine_margin $port] || [dict get $engine_margin $port] < $margin} {
        dict set engine_margin $port $margin
      }
      incr count
    }
    close $handle
    if {$count < 100} {
      error "eco: $name lists only $count outputs"
    }
  }
  set largest [tcl::mathfunc::max {*}[dict values $engine_margin]]
  set hold_select [expr {$hold_target + $largest}]
  puts [format "eco: engine outputs take up to %.1f ps of extra hold margin" $largest]
}
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_select]
set endpoints {}
set from_engines 0
foreach path $paths {
  set slack [get_property $path slack]
  set margin 0.0
  if {[dict size $engine_margin] > 0} {
    foreach point [lrange [get_property $path points] 0 2] {
      set pin [get_property $point pin]
      if {[regexp {^u_engine[0-9]+/(.*)$} [get_full_name $pin] -> port] && [dict exists $engine_margin $port]} {
        set margin [dict get $engine_margin $port]
        incr from_engines
        break
      }
    }
  }
  if {$slack - $margin >= $hold_target} { continue }
  lappend endpoints [list [get_property $path endpoint] [expr {$slack - $margin}]]
}
if {[dict size $engine_margin] > 0} {
  puts "eco: $from_engines of [llength $paths] hold paths under [format %.1f $hold_select] ps leave an engine"
}

# Read every path before any other query, which frees them
set plan {}
set left 0
foreach endpoint $endpoints {
  lassign $endpoint pin slack
  set need [expr {$hold_target - $slack}]
  foreach {master delay} $pad_cells {
    if {$delay >= $need} { break }
  }
  set setup [get_property $pin slack_max]
  if {[$pin is_top_level_port] || $setup < 2.5 * $delay + 20.0} {
    incr left
    puts [format "eco: %s short of hold by %.1f ps with %.1f ps of setup slack, left" [get_full_name $pin] $need $setup]
    continue
  }
  lappend plan [list $pin $master]
}

# Plan first, then insert: each insertion makes the next slack query time
# the whole design again
set padded 0
foreach item $plan {
  lassign $item pin master
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $master -load_pins [list $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_hold_pad_$padded -net_name eco_hold_pad_net_$padded
  incr padded
}
puts [format "eco: %d endpoints under %.1f ps of hold (with the engines' margins), %d padded, %d left" [llength $endpoints] $hold_target $padded $left]

# Legalize with every untouched cell locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} { continue }
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} { continue }
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {$level eq "hessonite_deser"} {
  pull_out_of_blockages
  detailed_placement -max_displacement {150 150}
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# List the nets whose pins changed or whose cells moved or were resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}
puts [format "eco: %d cells added, %d nets touched" \
  [expr {[llength [$block getInsts]] - [dict size $before_cells]}] [dict size $touched]]
global_route -end_incremental {*}$congestion -congestion_report_file $build/reports/$output.congestion.rpt

# Route every signal again from the guides. A second router session on a
# route that still holds tens of thousands of violations had not finished a
# tenth of its first pass after 20 minutes (r29), where a route from the
# guides takes one pass.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: took the wires off $destroyed nets"

set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 64}]
puts "eco: detailed routing with at most $passes passes"
detailed_route -output_drc $build/reports/$output.drc.rpt \
  -droute_end_iter [expr {$passes - 1}] -or_seed 1 -verbose 1
check_antennas -report_file $build/reports/$output.antenna.rpt

write_db $build/$output.odb
puts "eco: wrote $build/$output.odb"
