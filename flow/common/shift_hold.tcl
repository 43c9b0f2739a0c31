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

puts "shift: repairing hold on the scan paths"
repair_timing -hold -hold_margin 10 -verbose -max_buffer_percent 10
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement
report_stage 6_shift

global_connect
write_db $build/6_shift.odb
puts "shift: wrote $build/6_shift.odb"
