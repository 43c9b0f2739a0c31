# Ingress queue 3 at the strip's north end

# Engine 3's ingress enters the channel between engines 2 and 3 from the
# north, along the margin above engine 2. Left free, the queue stood beside
# the ingress pins, and its wires to engine 3 crossed the channel between
# engines 1 and 2 and the junction, where most of r35's overflow lay.

# Collect the queue: its flops, and every gate whose outputs reach only
# those flops or engine 3's in_ pins
set engine3 [$block findInst u_engine3]
set queue [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_ingress.g_queue\\\[3\\\].*} [$inst getName]]} {
    dict set queue [$inst getId] $inst
  }
}
if {[dict size $queue] == 0} {
  error "place: no cell of ingress queue 3 to fence"
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $queue [$inst getId]] || [[$inst getMaster] isBlock]} { continue }
    set inside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} { continue }
      set inside [expr {[llength [$net getBTerms]] == 0}]
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $engine3 && [string match in_* [[$load getMTerm] getName]]} { continue }
        if {$other ne $inst && ![dict exists $queue [$other getId]]} {
          set inside 0
        }
      }
      if {!$inside} { break }
    }
    if {$inside} {
      dict set queue [$inst getId] $inst
      set grown 1
    }
  }
}
set area 0
dict for {id inst} $queue {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}

# Size the fence at twice the queue's area, across the strip from the core's
# west edge to engine 2's keep-out and down from the core's north edge. With
# the site that the placer pads on each side of every cell, the queue fills
# a little over half of it.
set core [$block getCoreArea]
set engine2 [[$block findInst u_engine2] getBBox]
set fence_x0 [$core xMin]
set fence_x1 [$engine2 xMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$engine2 xMin] && [$box xMax] >= [$engine2 xMax] && [$box yMin] <= [$engine2 yMin] && [$box yMax] >= [$engine2 yMax]} {
    set fence_x1 [expr {min($fence_x1, [$box xMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_y1 [$core yMax]
set fence_y0 [expr {$fence_y1 - int(ceil(2.0 * $area / ($fence_x1 - $fence_x0) / $row_height)) * $row_height}]
set dbu [$block getDbUnitsPerMicron]
puts [format "place: ingress queue 3 fenced in %.3f to %.3f by %.3f to %.3f um, %d cells of %.0f um2" \
  [expr {$fence_x0 / double($dbu)}] [expr {$fence_x1 / double($dbu)}] [expr {$fence_y0 / double($dbu)}] \
  [expr {$fence_y1 / double($dbu)}] [dict size $queue] [expr {$area / double($dbu) / $dbu}]]

# Spread the queue over the fence in the order that the first placement
# gave it along each axis, and hold it there
set cells {}
dict for {id inst} $queue {
  lassign [$inst getLocation] x y
  lappend cells [list $inst $x $y [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
}
set count [llength $cells]
set rank 0
foreach cell [lsort -integer -index 1 $cells] {
  lassign $cell inst x y width height
  dict set spread $inst [expr {$fence_x0 + round(($rank + 0.5) / $count * ($fence_x1 - $fence_x0 - $width))}]
  incr rank
}
set rank 0
foreach cell [lsort -integer -index 2 $cells] {
  lassign $cell inst x y width height
  set y [expr {$fence_y0 + round(($rank + 0.5) / $count * ($fence_y1 - $fence_y0 - $height))}]
  $inst setLocation [dict get $spread $inst] $y
  $inst setPlacementStatus FIRM
  incr rank
}

# Place the rest again around the queue, then free the queue inside its
# fence. The fence is made only now, because global placement stopped with
# GPL-0304 when it held the fence: it counted 183,252 um2 of fixed area
# against the fence's 1,002 um2 and set the fence's density below zero.
global_placement {*}$options
set fence [odb::dbRegion_create $block ingress_queue3]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $fence ingress_queue3]
dict for {id inst} $queue {
  $inst setPlacementStatus PLACED
  $group addInst $inst
}
