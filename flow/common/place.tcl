# Placement repair and legalization
# Expects LEVEL. Electrical repair, legalization and setup repair, timed at
# the slow corner with the functional constraints.

set level $::env(LEVEL)
set input 5_1_global
source flow/common/open.tcl
source flow/common/floorplan_util.tcl

set block [ord::get_db_block]
if {$level eq "hessonite_deser"} {
  source flow/hessonite_deser/port_gates.tcl
}
pull_out_of_blockages
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize. The fanout bound gives
# scan_en and the reset, which reach every flop, a buffer tree: without it
# the repair chained twenty buffers in series on scan_en (1.3 ns).
puts "place: repairing the design"
set_max_fanout 24 [current_design]
repair_design -verbose
set_placement_padding -global -left 0 -right 0

# Buffers that the repair drops on long nets over an engine or the notch
# find no row there: move them to the edge first
pull_out_of_blockages
set displacement {100 100}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
report_stage 5_place_repaired

# Repair setup and legalize again, with the effort bounded: 1,500 moves
# take about ten minutes at 70,000 cells
puts "place: repairing setup"
repair_timing -setup -verbose -repair_tns 100 -max_iterations 1500
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 5_place
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end \
  > $build/reports/5_place.endpoints.rpt

# Count the cells and their flavours
set cells 0
set area 0.0
set flavours {L 0 R 0 SL 0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts [format "place: %d cells, %.0f um2; SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells $area \
  [expr {100.0 * [dict get $flavours SL] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours R] / $cells}]]

# Put new cells on the supply nets
global_connect

write_db $build/5_place.odb
puts "place: wrote $build/5_place.odb"
