# Ingress queue 3 in the margin above engine 3

# Engine 3's quarters enter the channel between engines 2 and 3 at its
# north end. Fenced at the strip's north end, the queue sent its 207 nets
# to engine 3 and its own wires along the margin above engine 2, 554 nets
# on 263 tracks of M4 to M7 at global route (r41 trial). Above engine 3 its
# outputs stay beside the engine's pins, and only the distributor's
# quarters to the queue cross the margin.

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

# Size the fence at 1.6 times the queue's area, from the core's north edge
# down to engine 3's keep-out, and east from above the channel between
# engines 2 and 3. Twice the area would run past engine 3.
set core [$block getCoreArea]
set engine2 [[$block findInst u_engine2] getBBox]
set engine3_box [$engine3 getBBox]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_y1 [$core yMax]
set fence_y0 [expr {[$engine3_box yMax] + round(2.0 * $dbu)}]
set fence_y0 [expr {[$core yMin] + int(ceil(($fence_y0 - [$core yMin]) / double($row_height))) * $row_height}]
set fence_x0 [$engine2 xMax]
set fence_x1 [expr {$fence_x0 + int(ceil(1.6 * $area / ($fence_y1 - $fence_y0)))}]
if {$fence_y1 - $fence_y0 < 2 * $row_height || $fence_x1 > [$engine3_box xMax]} {
  error "place: the margin above engine 3 has no room for ingress queue 3's fence"
}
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
