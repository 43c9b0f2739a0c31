# Hold repair of the scan paths
# Expects LEVEL. The shift constraints with the tree built, at both corners.

set level $::env(LEVEL)
set input 6_stitch
set ::env(MODE) shift
set ::env(CORNERS) "SS FF"
set ::clock_tree_built 1
source flow/common/open.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Free the scan enable. The clock gate cells pass no edge in the timer while
# their test enable is held at 1, which would leave every gated register's
# scan input untimed; with scan_en free, both inputs of each scan flop are
# timed at the shift period.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Give scan_en and test_mode their buffer trees. The functional constraints
# hold both at 0, and the resizer passes over constant nets, so until here
# each is one net from its port buffer to every scan flop and clock gate.
set_max_fanout 24 [current_design]
repair_design -verbose
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
report_stage 6_shift_before

# Free the kit's hold buffers, which the platform's dont-use pattern for
# the x0p67 cells bars: one of them does the work of several BUFx2 on a
# scan path. In r13 this repair inserted 9,145 buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# At the top, keep this repair off the fan-in of the clock gates' enables.
# It sees shift mode's 10 ns period only, and in r29 and r31 it put a
# 167 ps hold buffer on s_axis_tvalid ahead of the ingress skid gates,
# whose enables then missed setup in func mode by 148 ps; the hold miss it
# repaired lay on another branch of that input, which still takes its
# buffer there.
set enable_nets {}
if {$level eq "hessonite_deser"} {
  # walk back from each enable through combinational cells to registers
  # and ports
  set seen [dict create]
  set queue {}
  set enables 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    lappend queue [[$inst findITerm ENA] getNet]
    incr enables
  }
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
    }
  }
  foreach name [dict keys $seen] {
    lappend enable_nets [get_nets $name]
  }
  set_dont_touch $enable_nets
  puts "shift: $enables clock gate enables, [llength $enable_nets] nets in their fan-in left alone"
}

puts "shift: repairing hold on the scan paths"
repair_timing -hold -hold_margin 10 -verbose -max_buffer_percent 10
if {$enable_nets ne {}} {
  unset_dont_touch $enable_nets
}

# Pad the scan inputs that the repair left short, at the scan input pin
# itself. A scan input on a net of an enable's fan-in cannot be repaired
# while that net is left alone, and the top's repair stalled on one such
# pin at -60.0 ps for 1,000 passes once the gated registers had their own
# tiles. Each HB4 gives about 34 ps at FF.
set pads 0
set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10.0]
set plan {}
foreach path $short {
  lappend plan [list [get_property $path endpoint] [get_property $path slack]]
}
foreach item $plan {
  lassign $item pin slack
  if {[$pin is_top_level_port] || ![string match */SI [get_full_name $pin]]} { continue }
  set count [expr {int(ceil((10.0 - $slack) / 34.0))}]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name shift_pad_$pads -net_name shift_pad_net_$pads
    incr pads
  }
}
puts "shift: [llength $plan] scan endpoints under 10 ps of hold after the repair, $pads delay cells added"
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement
report_stage 6_shift

global_connect
write_db $build/6_shift.odb
puts "shift: wrote $build/6_shift.odb"
