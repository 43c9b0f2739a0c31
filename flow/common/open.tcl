# Open a stage's database for the next stage
# Expects level (deser_engine or hessonite_deser) and input (a stage name).

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow/$level
set threads 8
set_thread_count $threads
source $platform/liberty_suppressions.tcl

# Read one corner, the slow one unless CORNER says TT or FF, with every
# threshold flavour the netlist may use
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set role [dict get {SS slow TT typical FF fast} $corner]
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]] {
  if {[regexp {DFFHQN[HV]} $library]} { continue }
  read_liberty $library
}

# Read the macros' views
if {$level eq "deser_engine"} {
  set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
  set macro_libraries {}
} else {
  set macro_masters {fakeram_256x128 fakeregfile_64x64}
  set macro_libraries [list build/flow/deser_engine/deser_engine_$role.lib]
}
foreach master $macro_masters {
  lappend macro_libraries $platform/lib/NLDM/$master.lib
}
foreach library $macro_libraries {
  read_liberty $library
}

# Functional constraints unless MODE says shift
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $build/$input.odb
read_sdc constraints/$level.$mode.sdc
source $platform/setRC.tcl

# Keep the resizer off cells that the platform bars, the scan and clock
# gate cells that the flow places itself, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Report a stage's timing at the corner read
proc report_stage {stage} {
  global build
  set file $build/reports/$stage.timing.rpt
  file mkdir [file dirname $file]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  global role
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (%s corner)" $stage $setup $total $hold $role]
}
