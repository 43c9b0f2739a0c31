# Global routing and repair with routed parasitics
# Expects LEVEL. GROUTE_INPUT names the database to start from (6_shift
# unless set).

set level $::env(LEVEL)
set input [expr {[info exists ::env(GROUTE_INPUT)] ? $::env(GROUTE_INPUT) : "6_shift"}]
set ::env(CORNERS) "SS FF"
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_propagated_clock [all_clocks]

# Signals and the tree on the level's own layers, from M2 up; the floorplan
# set the highest layer
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$highest -clock M4-$highest

# Hold back a quarter of each layer for the detailed router at the top. In
# the engine, M2 also carries the access to every M1 pin: with a quarter
# held back, the guides filled 60% of the rest and left M5 and M6 at 20%,
# and the router's first pass ended with 40,379 violations, most of them
# M2 end-of-line keep-outs and shorts (r27). Holding back 0.55 of M2 and
# 0.4 of M3, and only 0.15 above, moves 38% of the M2 demand up and routes
# without overflow after four extra iterations (r29). Holding back 0.7 of
# M2, 0.5 of M3, 0.3 of M4 and 0.1 above took the first pass from 30,422
# violations in 38.4 min to 26,344 in 26.7 min and the second from 4,483 in
# 53.0 min to 3,145 in 44.4 min, with setup at -6.6 ps after the repair
# here (r36b).
if {$level eq "deser_engine"} {
  set_global_routing_layer_adjustment M2 0.7
  set_global_routing_layer_adjustment M3 0.5
  set_global_routing_layer_adjustment M4 0.3
  set_global_routing_layer_adjustment M5-$highest 0.1
} else {
  set_global_routing_layer_adjustment M2-$highest 0.25
}

# GROUTE_ITERATIONS bounds the router's extra passes against overflow (50
# unless set). With GROUTE_ALLOW_CONGESTION = 1 the stage goes on with the
# overflow that remains, and the congestion reports give it.
set iterations [expr {[info exists ::env(GROUTE_ITERATIONS)] ? $::env(GROUTE_ITERATIONS) : 50}]
set congestion {}
if {[info exists ::env(GROUTE_ALLOW_CONGESTION)] && $::env(GROUTE_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
# With GROUTE_CLOCK_NDR = 0 the clock nets lose the tree's double spacing
# before routing. At the top, with overflow left, the router took it off one
# clock net at a time and ran all its extra passes again for each (r26c).
if {[info exists ::env(GROUTE_CLOCK_NDR)] && !$::env(GROUTE_CLOCK_NDR)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    if {[$net getNonDefaultRule] eq "NULL" || [$net getNonDefaultRule] eq ""} { continue }
    $net setNonDefaultRule NULL
    incr cleared
  }
  puts "groute: took the non-default rule off $cleared clock nets"
}

# At the top, repair buffers on wires that cross an engine land over it,
# where there are no rows: the legalizer may take them up to 150 um, the
# distance to an engine's edge. Within its default limits it failed on ten
# of them (r26c).
proc legalize {} {
  if {$::level eq "hessonite_deser"} {
    pull_out_of_blockages
    detailed_placement -max_displacement {150 150}
  } else {
    detailed_placement
  }
}

# A run taken up from the checkpoint below starts at the hold repair
set resume [expr {$input eq "7_groute_setup"}]

file mkdir $build/reports
if {!$resume} {
  pin_access
  global_route -congestion_report_file $build/reports/7_groute.congestion.rpt -verbose \
    -congestion_iterations $iterations {*}$congestion
  estimate_parasitics -global_routing

  # Read the constraints again, so that the port budgets count from the
  # registers' mean arrival on the routed clock wires. Read before the route,
  # the top's reference register arrived at 1,089.6 ps against about 810 ps
  # for the rest, and every port path looked 280 ps short (r29).
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  report_stage 7_groute_routed

  # Repair slew and capacitance on the routed wires, then timing, and route
  # the nets that moved again
  puts "groute: repairing the design"
  set_placement_padding -global -left 0 -right 0

  # Repair the engine with margins for what extraction adds. On r37's full
  # route setup read -40.8 ps where the global route had read -6.6 ps, and
  # 166 pins broke the 0.32 ns slew limit (worst 0.426 ns) that the global
  # route had passed, so its timing ECO had to reroute.
  set design_margins {}
  set setup_margin {}
  if {$level eq "deser_engine"} {
    set design_margins {-slew_margin 25 -cap_margin 10}
    set setup_margin {-setup_margin 35}
  }
  repair_design -verbose {*}$design_margins
  global_route -start_incremental {*}$congestion
  legalize
  global_route -end_incremental {*}$congestion -congestion_report_file $build/reports/7_groute.repair_design.rpt

  puts "groute: repairing setup and hold"
  estimate_parasitics -global_routing
  repair_timing -setup -verbose -repair_tns 100 -max_iterations 1000 {*}$setup_margin

  # Keep the setup-repaired database, so that a hold repair that stalls can
  # be stopped and run again from here
  write_db $build/7_groute_setup.odb
  puts "groute: wrote $build/7_groute_setup.odb"
} else {
  estimate_parasitics -global_routing
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  report_stage 7_groute_resumed
}

# Pad each endpoint short of hold at either corner with a delay cell ahead
# of its data pin, where its setup slack allows, sized to the shortfall at
# FF: HB1 to HB4 give about 13, 20, 28 and 36 ps there, and twice that at
# SS. A round pads every such endpoint at once, then legalizes and routes
# the new nets.
proc pad_hold_endpoints {target rounds stage} {
  global congestion
  set cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 34}
  set padded 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
    set endpoints {}
    foreach path $paths {
      lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
    }
    set plan {}
    set left 0
    foreach endpoint $endpoints {
      lassign $endpoint pin slack
      set need [expr {$target - $slack}]
      foreach {master delay} $cells {
        if {$delay >= $need} { break }
      }
      set setup [get_property $pin slack_max]
      if {[$pin is_top_level_port] || $setup < 2.5 * $delay + 20.0} {
        incr left
        puts [format "%s: %s short of hold by %.1f ps with %.1f ps of setup slack, left" $stage [get_full_name $pin] $need $setup]
        continue
      }
      lappend plan [list $pin $master]
    }
    puts [format "%s: hold padding round %d, %d endpoints under %.1f ps, %d padded, %d left" \
      $stage $round [llength $endpoints] $target [llength $plan] $left]
    if {[llength $plan] == 0} { break }
    # Legalize first: insert_buffer places each new cell through the
    # legalizer's grid, which crashed (SIGFPE) before any legalization
    global_route -start_incremental {*}$congestion
    legalize
    foreach item $plan {
      lassign $item pin master
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name hold_pad_$padded -net_name hold_pad_net_$padded
      incr padded
    }
    legalize
    global_route -end_incremental {*}$congestion
    estimate_parasitics -global_routing
  }
  return $padded
}

# Repair hold. The engine takes the resizer's repair. At the top it ran
# about 20 s a pass from 1,518 endpoints and stalled at -11.9 ps with its
# 10 ps margin on u_master.wdata[53] from its 280th pass on (r31), and
# neither -max_iterations (r29) nor -max_passes (r31e) stopped it, so the
# top pads its endpoints instead.
if {$level eq "hessonite_deser"} {
  set padded [pad_hold_endpoints 5.0 8 groute]
  puts "groute: $padded hold delay cells in all"
} else {
  repair_timing -hold -hold_margin 10 -verbose -max_buffer_percent 10
  global_route -start_incremental {*}$congestion
  legalize
  global_route -end_incremental {*}$congestion -congestion_report_file $build/reports/7_groute.repair_timing.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_groute
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end \
  > $build/reports/7_groute.endpoints.rpt

global_connect
write_guides $build/7_groute.guide
write_db $build/7_groute.odb
puts "groute: wrote $build/7_groute.odb"
