# Utilization of a level
# Usage: LEVEL=deser_engine DATABASE=build/flow/deser_engine/5_place.odb openroad -exit scripts/utilization.tcl
# The engine is also measured on its floorplan database, FLOORPLAN, which
# is 2_floorplan.odb beside DATABASE unless given.

set check utilization
source [file join [file dirname [info script]] open_database.tcl]

# Sum cells, taps and macros of a block in um2
proc used_area {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  return [list $cells $macros $count]
}

# Measure a block against its core
proc core_utilization {block label} {
  global check
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  if {$core_area <= 0} {
    cannot_run "$label has no core area"
  }
  lassign [used_area $block] cells macros count
  set share [expr {100.0 * ($cells + $macros) / $core_area}]
  puts [format "%s: %s: %d cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), utilization %.2f%%" \
    $check $label $count $cells $macros [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area $share]
  return $share
}

if {$level eq "deser_engine"} {
  # Read the floorplan database into a second session database
  set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : [file join [file dirname $database] 2_floorplan.odb]}]
  if {![file readable $floorplan]} {
    cannot_run "no floorplan database $floorplan"
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  set floorplan_block [[$floorplan_db getChip] getBlock]
  if {[$floorplan_block getName] ne $level} {
    cannot_run "$floorplan holds block [$floorplan_block getName], not $level"
  }
  set planned [core_utilization $floorplan_block "floorplan [file tail $floorplan]"]
  set measured [core_utilization $block "database [file tail $database]"]

  # Compare the floorplan with the placed database's core
  set planned_core [$floorplan_block getCoreArea]
  set core [$block getCoreArea]
  if {[$planned_core dx] != [$core dx] || [$planned_core dy] != [$core dy]} {
    puts "$check: note the core of [file tail $database] differs from the floorplan's"
  }

  # The core is rounded up to whole sites and an even number of rows, so
  # the floorplan may read slightly under 54%; half a point either way is
  # allowed
  verdict [expr {abs($planned - 54.0) <= 0.5}] [format "engine utilization at the floorplan %.2f%% (target 54%%)" $planned]
  puts [format "%s: engine utilization at [file tail $database] %.2f%% (cells grow in placement; no target)" $check $measured]
} else {
  # Find the southeast blockage held for the packet-crypto block
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [$box xMin] > [$die xMin] && [$box yMax] < [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    cannot_run "no placement blockage at the southeast corner of the die"
  }

  # Measure against the L, the die less that blockage
  set die_area [um2 [expr {[$die dx] * double([$die dy])}]]
  set notch_area [um2 [expr {[$notch getDX] * double([$notch getDY])}]]
  set l_area [expr {$die_area - $notch_area}]
  lassign [used_area $block] cells macros count
  puts [format "%s: die %.1f x %.1f um (%.0f um2), southeast blockage %.1f x %.1f um (%.0f um2), L %.0f um2" \
    $check [um [$die dx]] [um [$die dy]] $die_area [um [$notch getDX]] [um [$notch getDY]] $notch_area $l_area]
  set engine_area 0.0
  set engines 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "deser_engine"} {
      set engine_area [expr {$engine_area + [um2 [expr {[$master getWidth] * double([$master getHeight])}]]}]
      incr engines
    }
  }
  if {$engines != 4} {
    cannot_run "found $engines deser_engine instances, not 4"
  }
  set share [expr {100.0 * ($cells + $macros) / $l_area}]
  set own [expr {100.0 * ($cells + $macros - $engine_area) / ($l_area - $engine_area)}]
  puts [format "%s: %d cells %.1f um2, SRAMs %.1f um2, 4 engines %.1f um2" $check $count $cells [expr {$macros - $engine_area}] $engine_area]
  puts [format "%s: top utilization of the L %.2f%%, of the L outside the engines %.2f%%" $check $share $own]
  puts "$check: note the specification sets no utilization target for the top, so it is reported only"
}

finish
