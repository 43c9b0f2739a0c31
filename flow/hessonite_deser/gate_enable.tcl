# Write master gate enables
# Expects LEVEL = hessonite_deser. Takes 7_groute and writes 7_groute_enable.

set level $::env(LEVEL)
set input 7_groute
set ::env(CORNERS) "SS FF"
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Read the constraints again on the routed estimate, as the global route
# stage does, so that the port budgets count from the same mean arrival
estimate_parasitics -global_routing
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
report_stage 7_groute_enable_before

# The data gates' enable decides on m_axi_wready, which arrives 590 ps into
# the period, while the gates are clocked about 270 ps ahead of their
# registers. The placer put the enable's one logic cell among the write
# master's control registers, about 120 um west of the gates, so the
# port's wire ran west and back (r32: -66.5 ps at global route). Take the
# buffers off that path and place the cell at the gates.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Hold padding cells stay where they are; repair buffers go
proc is_repair_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match {u_master.g_data*.u_data_gate.u_icg} [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 8} {
  error "gate_enable: found [llength $gates] write master data gates, not 8"
}

# Walk back from each gate's enable through buffers to the logic cell
set buffers {}
set drivers {}
foreach gate $gates {
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { error "gate_enable: [$net getName] has no driver" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { break }
    if {[is_repair_buffer $inst] && [lsearch $buffers [$inst getName]] < 0} { lappend buffers [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  if {[lsearch $drivers [$inst getName]] < 0} { lappend drivers [$inst getName] }
}
if {[llength $drivers] != 1} {
  error "gate_enable: the gates' enables come from [llength $drivers] cells: $drivers"
}
set cell [$block findInst [lindex $drivers 0]]

# Walk forward from the port through buffers to the same cell
set port_net [[$block findBTerm m_axi_wready] getNet]
set net $port_net
set found 0
for {set depth 0} {$depth < 8 && !$found} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {$inst eq $cell} { set found 1; break }
    if {[is_buffer $inst]} { set next $inst }
  }
  if {$found || $next eq ""} { break }
  if {[is_repair_buffer $next] && [lsearch $buffers [$next getName]] < 0} { lappend buffers [$next getName] }
  set net [[$next findITerm Y] getNet]
}
if {!$found} {
  error "gate_enable: m_axi_wready does not reach [$cell getName] through buffers"
}

# Place the cell at the gates' middle and drop the path's buffers
set x 0
set y 0
foreach gate $gates {
  lassign [$gate getLocation] gate_x gate_y
  set x [expr {$x + $gate_x / 8.0}]
  set y [expr {$y + $gate_y / 8.0}]
}
lassign [$cell getLocation] old_x old_y
puts [format "gate_enable: %s (%s) from (%.1f, %.1f) to (%.1f, %.1f) um, removing %d buffers: %s" \
  [$cell getName] [[$cell getMaster] getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
  [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $buffers] $buffers]

set congestion -allow_congestion
global_route -start_incremental {*}$congestion
# remove_buffers with an empty or unmatched list strips every buffer, the
# clock tree's too, so each name must match exactly one cell
foreach name $buffers {
  if {[llength [get_cells $name]] != 1} { error "gate_enable: $name matches no single cell" }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}
$cell setLocation [expr {round($x)}] [expr {round($y)}]
$cell setPlacementStatus PLACED

pull_out_of_blockages
detailed_placement -max_displacement {150 150}

# Buffer the port again at its pin, since the walk can take off the buffer
# that met the port first (r32: m_axi_wready then fed logic directly)
set port [$block findBTerm m_axi_wready]
set port_net [$port getNet]
set unbuffered 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} { incr unbuffered }
}
if {$unbuffered > 0} {
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
  puts [format "gate_enable: m_axi_wready meets %d cells without a buffer, buffering %d loads at (%.1f, %.1f) um" \
    $unbuffered [llength $loads] $port_x $port_y]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$port_net getName]] -load_pins $loads \
    -location [list $port_x $port_y] -buffer_name input_m_axi_wready_gate -net_name m_axi_wready_gate
  set_dont_touch [get_cells input_m_axi_wready_gate]
  detailed_placement -max_displacement {150 150}
}
global_route -end_incremental {*}$congestion
estimate_parasitics -global_routing

# Buffer the new wires where they need it and repair what is left. The
# repair keeps every buffer: removing them on the overflowing route stopped
# it with GRT-0228 (an edge usage of 65535) in r36c.
global_route -start_incremental {*}$congestion
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100 -max_iterations 200 -skip_buffer_removal
detailed_placement -max_displacement {150 150}
global_route -end_incremental {*}$congestion
check_placement -verbose

# Stop if the repair took the port buffer off again
foreach iterm [[[$block findBTerm m_axi_wready] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
    error "gate_enable: m_axi_wready meets [[$iterm getInst] getName] without a buffer"
  }
}

estimate_parasitics -global_routing
report_stage 7_groute_enable
report_checks -path_delay max -through [get_pins -of_objects [get_cells {u_master.g_data*.u_data_gate.u_icg}] -filter "name == ENA"] \
  -fields {cap slew fanout} -digits 1 >> $build/reports/7_groute_enable.timing.rpt

global_connect
write_guides $build/7_groute_enable.guide
write_db $build/7_groute_enable.odb
puts "gate_enable: wrote $build/7_groute_enable.odb"
