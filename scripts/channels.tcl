# Channels between the engines at the top
# Usage: LEVEL=hessonite_deser DATABASE=build/flow/hessonite_deser/5_place.odb openroad -exit scripts/channels.tcl

set check channels
source [file join [file dirname [info script]] open_database.tcl]
if {$level ne "hessonite_deser"} {
  cannot_run "channels are measured at the top, not in $level"
}

# Find the four engines by their master
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deser_engine"} {
    dict set engines [$inst getName] $inst
  }
}
set names [lsort -dictionary [dict keys $engines]]
if {$names ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
  cannot_run "the deser_engine instances are '$names', not u_engine0 to u_engine3"
}
foreach name $names {
  set inst [dict get $engines $name]
  if {![$inst isPlaced]} {
    cannot_run "$name is not placed"
  }
  set box [$inst getBBox]
  puts [format "%s: %s %s at %.3f %.3f to %.3f %.3f um" $check $name [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Measure each neighbouring pair across the side where they face
foreach {first second} {u_engine0 u_engine1 u_engine1 u_engine2 u_engine2 u_engine3} {
  set a [[dict get $engines $first] getBBox]
  set b [[dict get $engines $second] getBBox]
  set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
  set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
  set pair "between $first and $second"
  if {$gap_x < 0 && $gap_y < 0} {
    verdict 0 "$pair: the engines overlap"
  } elseif {$gap_x >= 0 && $gap_y >= 0} {
    verdict 0 [format "%s: the engines do not face each other (%.3f um apart in x, %.3f um in y)" $pair [um $gap_x] [um $gap_y]]
  } else {
    set width [um [expr {max($gap_x, $gap_y)}]]
    set facing [um [expr {-min($gap_x, $gap_y)}]]
    set direction [expr {$gap_x > $gap_y ? "north-south" : "east-west"}]
    verdict [expr {$width <= 12.0}] [format "%s: %s channel %.3f um wide over %.3f um (at most 12 um)" $pair $direction $width $facing]
  }
}

finish
