# Global placement
# Expects LEVEL.

set level $::env(LEVEL)
set input 4_scan
source flow/common/open.tcl

set block [ord::get_db_block]

# Buffer every port that switches, so that each is driven or loaded by one cell
puts "place: buffering ports"
buffer_ports -inputs -outputs

# buffer_ports passes over inputs held by case analysis, and insert_buffer
# crashes on them: give each such input its buffer in the database
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} { continue }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} { continue }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} { continue }
  puts "place: buffering [$bterm getName] by hand"
  set buffer [odb::dbInst_create $block $buffer_master "input_[$bterm getName]"]
  set buffered [odb::dbNet_create $block "[$bterm getName]_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}

# Spread the ties over their loads
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# Place globally for wire length and routability. The timing-driven mode
# rebuffers every net at each of its passes, which took over 25 minutes at
# 65,000 pins, so timing is left to the repair in the next stage. At the
# top, the routability model counts the engines' M1 to M6 obstructions as
# overflow on 71% of its tiles in every pass, so it steers nothing there:
# the top places for wire length alone.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
set options [list -density $density -pad_left 1 -pad_right 1]
if {$level eq "deser_engine"} {
  lappend options -routability_driven
}
puts "place: global placement with $options"
global_placement {*}$options

# Place the top again with ingress queue 3 in its fence
if {$level eq "hessonite_deser"} {
  source flow/hessonite_deser/queue_fence.tcl
}
estimate_parasitics -placement
report_stage 5_1_global

# Put new cells on the supply nets
global_connect

write_db $build/5_1_global.odb
puts "place: wrote $build/5_1_global.odb"

