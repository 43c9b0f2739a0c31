# Static IR drop at 1.25 times peak power
# Usage: LEVEL=deser_engine DATABASE=build/flow/deser_engine/5_place.odb openroad -exit scripts/ir_report.tcl
# ACTIVITY gives the level's net activity from scripts/workload_activity.sh
# (build/activity/LEVEL.activity). The top also reads the engine's report,
# ENGINE_REPORT (build/ir/deser_engine.rpt), for the engines' power and drop.
# The report goes to REPORT (build/ir/LEVEL.rpt).
#
# Method. The drop is solved at the SS corner (0.63 V, 100 C), whose
# nominal supply is the base of every percentage. Cell power comes from
# OpenSTA at that corner, with the workload's toggle rate and duty set on
# the driver of every net that the activity file names, and propagated to
# the rest. Each SRAM is given its peak figure (3 mW a 256x64, 2 mW a 64x64,
# 2.5 mW a 128x64, 5 mW a 256x128), and each engine at the top its own peak
# from the engine's report. Each instance's target is that power times 1.25.
# The solver adds OpenSTA's own power of an instance to the figure given
# with set_pdnsim_inst_power, so each instance is given its target less
# what OpenSTA reports for it just before the solve, and the solver sees
# 1.25 times peak and nothing else.
# The engine is fed at its M6 supply pins and the top at the bump points of
# signoff/hessonite_deser.toml, which are added here as M9 pins of this
# session only. The solver ties each instance's supply pin to one node at
# the middle of every shape of that pin. An engine's M6 pins run across its
# whole width, so at the top they would take all of its current in a column
# at the middle of the engine. The engine's pins are therefore split, in this
# session only, into pieces 5.4 um long, and its current enters along each
# strap. The solver then treats the engine's pins as one conductor.

set check ir_report
set supply 0.63
set scale 1.25
set macro_mw {fakeram_256x64 3.0 fakeregfile_64x64 2.0 fakeregfile_128x64 2.5 fakeram_256x128 5.0}

# Read the SS corner, with the SRAMs' views
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]]
if {![llength $libraries]} {
  puts "$check: FAIL cannot run: no SS Liberty in $platform"
  exit 1
}
foreach library $libraries {
  if {[regexp {DFFHQN[HV]} $library]} { continue }
  read_liberty $library
}
foreach master {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
source [file join [file dirname [info script]] open_database.tcl]
set scene [sta::cmd_scene]

# Every cell must be placed to draw its current from the grid
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  cannot_run "$unplaced instances are not placed"
}

# Read the functional constraints and estimate the wires
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
puts [format "%s: SS corner, %.2f V nominal, clk period %.3f ns" $check $supply [expr {$period * 1e9}]]

# Name each flop by the register it holds, as synthesis named it
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Za-z0-9_]+_$} [$inst getName] -> register_name]} {
    set flop_of($register_name) $inst
  }
}

# Annotate the workload's activity on each named net's driver, or else on
# the output of the flop that holds the named register
set activity_file [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : "build/activity/$level.activity"}]
if {![file readable $activity_file]} {
  cannot_run "no activity file $activity_file (scripts/workload_activity.sh writes it)"
}
set channel [open $activity_file]
set named 0
set annotated 0
set flops 0
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} { continue }
  if {[scan $line "%f %f %s" activity duty name] != 3} {
    cannot_run "unparsed line in $activity_file: $line"
  }
  incr named
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    if {[info exists flop_of($name)]} {
      set flop [sta::find_instance [$flop_of($name) getName]]
      foreach {output inverted} {Q 0 QN 1} {
        set pin [$flop find_pin $output]
        if {$pin ne "NULL" && $pin ne ""} {
          sta::set_power_pin_activity $pin [expr {$activity / $period}] [expr {$inverted ? 1.0 - $duty : $duty}]
          incr flops
        }
      }
    }
    continue
  }
  set drivers {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      lappend drivers $pin
    }
  }
  $pins finish

  # A port's net is driven by the port's own pin, which is reached through
  # its term
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set pin [[$terms next] pin]
    if {[$pin is_driver]} {
      lappend drivers $pin
    }
  }
  $terms finish
  foreach pin $drivers {
    sta::set_power_pin_activity $pin [expr {$activity / $period}] $duty
    incr annotated
  }
}
close $channel
if {$annotated + $flops == 0} {
  cannot_run "none of the $named nets in $activity_file is in $database"
}
puts [format "%s: activity of %d RTL nets read, %d net drivers and %d flop outputs annotated, of %d flops named after registers" \
  $check $named $annotated $flops [array size flop_of]]

# Find the engines' peak at the top
set engine_peak_mw 0.0
set engine_drop {}
if {$level eq "hessonite_deser"} {
  set engine_report [expr {[info exists ::env(ENGINE_REPORT)] ? $::env(ENGINE_REPORT) : "build/ir/deser_engine.rpt"}]
  if {![file readable $engine_report]} {
    cannot_run "no engine report $engine_report; run this script on the engine first"
  }
  set text [read [set channel [open $engine_report]]]
  close $channel
  if {![regexp -line {^peak power\s+([0-9.]+) mW} $text -> engine_peak_mw]} {
    cannot_run "no peak power line in $engine_report"
  }
  foreach rail {VDD VSS} {
    if {![regexp -line "^$rail\\s+(\[0-9.\]+) mV" $text -> drop]} {
      cannot_run "no $rail drop in $engine_report"
    }
    dict set engine_drop $rail $drop
  }
  dict set macro_mw deser_engine $engine_peak_mw
}

# Find each instance's target at 1.25 times peak
set targets {}
set cell_mw 0.0
set macro_total_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    cannot_run "OpenSTA does not find [$inst getName]"
  }
  if {[dict exists $macro_mw $master]} {
    set power [expr {[dict get $macro_mw $master] * 1e-3}]
    set macro_total_mw [expr {$macro_total_mw + 1e3 * $power}]
  } elseif {[[$inst getMaster] isBlock]} {
    cannot_run "no peak figure for macro [$inst getName] ($master)"
  } else {
    set power [lindex [sta::instance_power $sta_inst $scene] 3]
    set cell_mw [expr {$cell_mw + 1e3 * $power}]
  }
  lappend targets $inst $sta_inst [expr {$scale * $power}]
}
set peak_mw [expr {$cell_mw + $macro_total_mw}]
puts [format "%s: peak power %.2f mW (cells %.2f mW at the workload's activity, macros %.2f mW)" \
  $check $peak_mw $cell_mw $macro_total_mw]

# Feed the top at its bump points, as M9 pins of this session
if {$level eq "hessonite_deser"} {
  set text [read [set channel [open signoff/hessonite_deser.toml]]]
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round(0.7 * $dbu)}]
  foreach rail {VDD VSS} {
    if {![regexp "sources\\.$rail = \\\[(.*?)\\n\\\]" $text -> list]} {
      cannot_run "no sources.$rail in signoff/hessonite_deser.toml"
    }
    set net [$block findNet $rail]
    set points 0
    foreach {- layer x y} [regexp -all -inline {\["(M[0-9])", ([0-9.]+), ([0-9.]+)\]} $list] {
      set bterm [odb::dbBTerm_create $net "${rail}_bump_$points"]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      set bpin [odb::dbBPin_create $bterm]
      set cx [expr {round($x * $dbu)}]
      set cy [expr {round($y * $dbu)}]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
      $bpin setPlacementStatus FIRM
      incr points
    }
    if {$points == 0} {
      cannot_run "sources.$rail lists no point"
    }
    puts "$check: $rail fed at $points bump points on M9"
  }
}

# Split each engine supply pin into pieces, so that the engine's current
# enters the top's grid along its straps and not at their middles
if {$level eq "hessonite_deser"} {
  set piece [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
  set pieces 0
  foreach mterm [[[ord::get_db] findMaster deser_engine] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set mpin [odb::dbMPin_create $mterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      for {set x $x0} {$x < $x1} {set x [expr {$x + $piece}]} {
        odb::dbBox_create $mpin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
        incr pieces
      }
    }
  }
  if {$pieces == 0} {
    cannot_run "the engine's abstract has no supply pin shapes"
  }
  puts "$check: engine supply pins split into $pieces pieces of 5.4 um"
}

# The platform gives M8 and M9 no resistance, which stops the solver. Give
# them 0.01 kohm/um at the minimum width (0.4 ohm/sq), the figure that the
# sign-off IR check uses, which is above the kit's extraction rules
# (8.4e-3 and 8.9e-3).
if {$level eq "hessonite_deser"} {
  set_layer_rc -layer M8 -resistance 1.0e-02
  set_layer_rc -layer M9 -resistance 1.0e-02
}

# Give the solver each instance's target. Read OpenSTA's own figure only
# now, because the pins added above reset the activity that it holds.
set own_mw 0.0
set solved_mw 0.0
foreach {inst sta_inst target} $targets {
  set own [lindex [sta::instance_power $sta_inst $scene] 3]
  psm::set_inst_power $inst $scene [expr {$target - $own}]
  set own_mw [expr {$own_mw + 1e3 * $own}]
  set solved_mw [expr {$solved_mw + 1e3 * $target}]
}
puts [format "%s: %d instances set to 1.25 times peak, %.2f mW, less OpenSTA's own %.2f mW" \
  $check [expr {[llength $targets] / 3}] $solved_mw $own_mw]

# Solve each rail and find its worst node
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/ir/$level.rpt"}]
file mkdir [file dirname $report]
set results {}
foreach {rail voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $rail -voltage $voltage
  set voltage_file [file rootname $report]_$rail.csv
  file delete -force $voltage_file
  if {[catch {analyze_power_grid -net $rail -voltage_file $voltage_file -error_file [file rootname $report]_$rail.errors} message]} {
    cannot_run "the solver stopped on $rail: $message"
  }
  if {![file readable $voltage_file]} {
    cannot_run "the solver wrote no voltages for $rail"
  }
  set channel [open $voltage_file]
  set header [split [string map {" " ""} [gets $channel]] ","]
  set column_instance [lsearch $header Instance]
  set column_layer [lsearch $header Layer]
  set column_x [lsearch -regexp $header {^Xlocation}]
  set column_y [lsearch -regexp $header {^Ylocation}]
  set column_voltage [lsearch -regexp $header {^Voltage}]
  if {$column_instance < 0 || $column_layer < 0 || $column_x < 0 || $column_y < 0 || $column_voltage < 0} {
    cannot_run "unparsed header in $voltage_file: $header"
  }
  set worst ""
  set nodes 0
  while {[gets $channel line] >= 0} {
    set fields [split [string map {" " ""} $line] ","]
    set value [lindex $fields $column_voltage]
    if {![string is double -strict $value]} {
      cannot_run "unparsed line in $voltage_file: $line"
    }
    set drop [expr {$rail eq "VDD" ? $supply - $value : $value}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop [lindex $fields $column_x] [lindex $fields $column_y] [lindex $fields $column_layer] [lindex $fields $column_instance]]
    }
    incr nodes
  }
  close $channel
  if {$nodes == 0} {
    cannot_run "no nodes in $voltage_file"
  }
  lassign $worst drop x y layer instance
  dict set results $rail [list [expr {1e3 * $drop}] $x $y $layer $nodes $instance]
}

# Judge each rail against its share of the limit
set share [expr {$level eq "deser_engine" ? 0.75 : 2.25}]
set lines {}
lappend lines "Static IR drop of $level at 1.25 times peak power"
lappend lines "database         $database"
lappend lines "corner           SS, 0.63 V nominal, 100 C"
lappend lines [format "peak power       %.2f mW (cells %.2f mW, macros %.2f mW)" $peak_mw $cell_mw $macro_total_mw]
lappend lines [format "solved at        %.2f mW (1.25 times peak)" [expr {$scale * $peak_mw}]]
foreach rail {VDD VSS} {
  lassign [dict get $results $rail] millivolts x y layer nodes instance
  set percent [expr {100.0 * $millivolts / 1e3 / $supply}]
  lappend lines [format "%-16s %.3f mV, %.3f%% of 0.63 V, at (%s, %s) um on %s, %s (worst of %d cell pins)" $rail $millivolts $percent $x $y $layer $instance $nodes]
  verdict [expr {$percent <= $share}] [format "%s %s drop %.3f mV, %.3f%% of 0.63 V at (%s, %s) um on %s (at most %.2f%%)" \
    $level $rail $millivolts $percent $x $y $layer $share]
  if {$level eq "hessonite_deser"} {
    set engine_millivolts [dict get $engine_drop $rail]
    set total [expr {$millivolts + $engine_millivolts}]
    set total_percent [expr {100.0 * $total / 1e3 / $supply}]
    lappend lines [format "%-16s %.3f mV with the engine's %.3f mV, %.3f%% of 0.63 V" "$rail total" $total $engine_millivolts $total_percent]
    verdict [expr {$total_percent <= 3.0}] [format "%s drop of both levels %.3f mV (engine %.3f, top %.3f), %.3f%% of 0.63 V (at most 3%%)" \
      $rail $total $engine_millivolts $millivolts $total_percent]
  }
}
lappend lines "note             figures from a database before routing are estimates, and SRAM figures rest on typical-only views"
lappend lines "note             an SRAM draws its current at the middles of its supply pins, the engine along its split M6 pins"

# Write the report
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts "$check: wrote $report"

finish
