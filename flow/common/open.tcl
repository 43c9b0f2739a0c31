# Open a stage's database for the next stage
# Expects level (deser_engine or hessonite_deser) and input (a stage name).

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow/$level
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
source $platform/liberty_suppressions.tcl

# Read one corner, the slow one unless CORNER says TT or FF, with every
# threshold flavour the netlist may use. CORNERS (such as "SS FF") loads
# several, each under its role's name, for repair at both corners at once.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set role [dict get {SS slow TT typical FF fast} [lindex $corners 0]]
if {[llength $corners] > 1} {
  define_corners {*}[lmap name $corners {dict get {SS slow TT typical FF fast} $name}]
}

if {$level eq "deser_engine"} {
  set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
} else {
  set macro_masters {fakeram_256x128 fakeregfile_64x64}
}

# Read the cells and the macros' views for each corner; the macros have
# typical views only, which serve every corner
foreach name $corners {
  set corner_role [dict get {SS slow TT typical FF fast} $name]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner_role] : {}}]
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${name}_nldm_*.lib*]] {
    if {[regexp {DFFHQN[HV]} $library]} { continue }
    read_liberty {*}$corner_option $library
  }
  set macro_libraries {}
  if {$level ne "deser_engine"} {
    lappend macro_libraries build/flow/deser_engine/deser_engine_$corner_role.lib
  }
  foreach master $macro_masters {
    lappend macro_libraries $platform/lib/NLDM/$master.lib
  }
  foreach library $macro_libraries {
    read_liberty {*}$corner_option $library
  }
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
  global corners
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (%s)" $stage $setup $total $hold $corners]
}
