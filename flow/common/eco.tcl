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

# Annotate both corners with the routed wires' parasitics. Extraction
# drops the router's patches, so a round that keeps the routed wires reads
# them from an extraction made in a session of its own (ECO_SPEF).
if {[info exists ::env(ECO_SPEF)]} {
  if {![file readable $::env(ECO_SPEF)]} {
    error "eco: cannot read $::env(ECO_SPEF)"
  }
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$output.before.spef
  read_spef -corner slow $build/$output.before.spef
  read_spef -corner fast $build/$output.before.spef
}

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
# ECO_SLEW_MARGIN (percent) and ECO_SETUP_MARGIN (ps) leave room for what
# the round's own route adds; both are 0 unless set.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set_placement_padding -global -left 0 -right 0
repair_design -verbose -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -verbose -repair_tns 100 -max_iterations 300 -setup_margin $setup_margin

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

# Record what the round changed
set changes [open $build/reports/$output.changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    puts $changes "added $name [[$inst getMaster] getName]"
  } elseif {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    puts $changes "changed $name [lindex [dict get $before_cells $name] 0] [[$inst getMaster] getName]"
  }
}
foreach name [lsort [dict keys $touched]] {
  puts $changes "net $name"
}
close $changes

# ECO_REROUTE = touched keeps every wire that the round left alone and
# routes the touched nets again, with the nets of the cells that stand
# within two sites of a new or moved cell, whose pin access the new
# neighbour may change. ECO_REROUTE = guides (the default) routes every
# signal again from the guides: a router session that keeps a route with
# tens of thousands of violations repairs them all, and had not finished a
# tenth of its first pass after 20 minutes (r29).
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "guides"}]
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
if {$reroute eq "touched"} {
  set reach [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
  set nets [dict create]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
      dict lappend moved "$x [$box yMin]" [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set near 0
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin && !$near} {incr x} {
      if {![dict exists $moved "$x [$box yMin]"]} { continue }
      foreach span [dict get $moved "$x [$box yMin]"] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
          set near 1
          break
        }
      }
    }
    if {!$near} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr neighbours
      }
    }
  }
  puts "eco: took the wires off [destroy_wires [dict values $nets]] nets: [dict size $touched] touched and $neighbours more beside new or moved cells"
} elseif {$reroute eq "guides"} {
  set all {}
  foreach net [$block getNets] { lappend all $net }
  puts "eco: took the wires off [destroy_wires $all] nets"
} else {
  error "eco: ECO_REROUTE is $reroute, not touched or guides"
}

# Keep the route as it is when the round changed nothing: even then the
# router's first pass walks the whole die (40 minutes on the engine, r37)
set unchanged [expr {$reroute eq "touched" && [dict size $touched] == 0}]
if {$unchanged} {
  puts "eco: the round changed no cell and no net, so the route stays as it is"
}

# A router session that keeps routed wires stopped with DRT-1231 on a pin
# without access point in r34e. Take the wires off the net of each pin it
# names and route again, up to three times.
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 64}]
puts "eco: detailed routing with at most $passes passes"
for {set attempt 1} {!$unchanged} {incr attempt} {
  set failed [catch {
    detailed_route -output_drc $build/reports/$output.drc.rpt \
      -droute_end_iter [expr {$passes - 1}] -or_seed 1 -verbose 1
  } message]
  if {!$failed} { break }
  puts "eco: detailed routing stopped: $message"
  if {$attempt > 3 || $reroute ne "touched"} {
    error "eco: detailed routing failed after $attempt attempts: $message"
  }
  # The error that the router returns names only its code (DRT-1231, r40):
  # the pins are in the stage's log, which make writes through tee
  set named $message
  set log $build/logs/$output.log
  if {[file exists $log]} {
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        append named " $pin"
      }
    }
    close $channel
  }
  set retry {}
  foreach {whole pin} [regexp -all -inline {([^ \t{}]+/[A-Za-z0-9_]+)} $named] {
    set parts [split $pin /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    if {$inst eq "NULL"} { continue }
    set iterm [$inst findITerm [lindex $parts end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend retry [$iterm getNet] }
  }
  foreach {whole name} [regexp -all -inline {net ([^ \t{}.,]+)} $named] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend retry $net }
  }
  if {[llength $retry] == 0} {
    error "eco: detailed routing failed and named no pin or net: $message"
  }
  puts "eco: took the wires off [destroy_wires $retry] nets that the router named, attempt $attempt"
}
check_antennas -report_file $build/reports/$output.antenna.rpt

write_db $build/$output.odb
puts "eco: wrote $build/$output.odb"
