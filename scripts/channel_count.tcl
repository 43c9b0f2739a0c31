# Tracks and nets in the channels between engines
# Usage: LEVEL=hessonite_deser DATABASE=build/flow/hessonite_deser/7_groute.odb \
#          GUIDES=build/flow/hessonite_deser/7_groute.guide \
#          CONGESTION=build/flow/hessonite_deser/reports/7_groute.congestion.rpt \
#          openroad -threads 3 -exit scripts/channel_count.tcl

set check channel_count
source [file join [file dirname [info script]] open_database.tcl]
if {$level ne "hessonite_deser"} {
  cannot_run "channels are counted at the top, not in $level"
}
foreach name {GUIDES CONGESTION} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    cannot_run "$name does not name a readable file"
  }
}

set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}
set share_limit 60.0

proc microns {value} {
  return [format "%.3f" [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Find the engines
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deser_engine"} {
    dict set engines [$inst getName] $inst
  }
}
if {[lsort -dictionary [dict keys $engines]] ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
  cannot_run "the deser_engine instances are '[dict keys $engines]', not u_engine0 to u_engine3"
}
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
  set inst [dict get $engines $name]
  if {![$inst isPlaced]} {
    cannot_run "$name is not placed"
  }
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x0 y0 x1 y1
  set box($name) [list $x0 $y0 $x1 $y1]
  puts "$check: $name [$inst getOrient] at [microns $x0] [microns $y0] to [microns $x1] [microns $y1] um"
}

# Find the notch from its wiring keep-out on the highest signal layer
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] ne "M7"} { continue }
  if {[$shape xMax] == [$die xMax] && [$shape yMin] == [$die yMin]} {
    set notch [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
if {$notch eq ""} {
  cannot_run "no M7 keep-out at the die's southeast corner marks the notch"
}
puts "$check: notch [microns [lindex $notch 0]] [microns [lindex $notch 1]] to [microns [lindex $notch 2]] [microns [lindex $notch 3]] um"

# The L's arrangement: 0, 1 and 2 stacked up the west arm, 3 east of 2
lassign $box(u_engine0) e0x0 e0y0 e0x1 e0y1
lassign $box(u_engine1) e1x0 e1y0 e1x1 e1y1
lassign $box(u_engine2) e2x0 e2y0 e2x1 e2y1
lassign $box(u_engine3) e3x0 e3y0 e3x1 e3y1
if {!($e0y1 < $e1y0 && $e1y1 < $e2y0 && $e2x1 < $e3x0 && $e0x0 == $e1x0 && $e1x0 == $e2x0 && $e2y0 == $e3y0)} {
  cannot_run "the engines do not stand in the L (0 to 2 in a column, 3 east of 2)"
}
set notch_x0 [lindex $notch 0]
set notch_y1 [lindex $notch 3]
if {$notch_x0 < $e1x1 || $notch_y1 < $e1y0 || $notch_y1 > $e1y1} {
  cannot_run "the notch does not start east of engine 1 and end beside it"
}

# Regions: the three channels between engines, the column beside engines 0
# and 1, the margin above engine 2, and the junction where the channels
# between 1 and 2 and between 2 and 3 meet the band
set regions [dict create \
  channel_01 [list $e0x0 $e0y1 $e0x1 $e1y0] \
  channel_12 [list $e1x0 $e1y1 $e1x1 $e2y0] \
  channel_23 [list $e2x1 $e2y0 $e3x0 $e2y1] \
  column [list $e0x1 $e0y0 $notch_x0 $notch_y1] \
  north_margin [list $e2x0 $e2y1 $e2x1 [$die yMax]] \
  junction [list $e1x1 $e1y1 $e3x0 $e2y0]]
set titles [dict create channel_01 "channel 0-1" channel_12 "channel 1-2" channel_23 "channel 2-3" \
  column "column" north_margin "margin above engine 2" junction "junction"]

# Move a coordinate to the first boundary of the router's tiles on the
# side that the cut belongs to (1 upward, -1 downward)
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  cannot_run "$database holds no global routing grid"
}
set tile_x [$grid getGridX]
set tile_y [$grid getGridY]
proc snap {value boundaries toward} {
  set best ""
  foreach boundary $boundaries {
    if {$toward > 0 && $boundary >= $value && ($best eq "" || $boundary < $best)} { set best $boundary }
    if {$toward < 0 && $boundary <= $value && ($best eq "" || $boundary > $best)} { set best $boundary }
  }
  return $best
}
set tile [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]

# Cuts: a line across a mouth, on the tile boundary just inside the channel
# or junction that it names. A cut on x is crossed by the horizontal
# layers, a cut on y by the vertical ones. Each channel is also counted
# over its whole length, in the rows named by the channel.
proc cut {name axis at toward from to {behind ""}} {
  global cuts tile_x tile_y
  set boundaries [expr {$axis eq "x" ? $tile_x : $tile_y}]
  lappend cuts [list $name $axis [snap $at $boundaries $toward] $from $to $behind]
}

# The channel between engines 2 and 3 ends at the die's north edge. When
# the margin there is too narrow to lead anywhere, every net of the engine
# pins that face the channel has to pass its south mouth, whatever the
# router did with the overflow.
set north_margin [expr {[$die yMax] - $e2y1}]
set dead_end [expr {$north_margin < 5 * $dbu ? "channel_23" : ""}]
puts "$check: [microns $north_margin] um between engine 2 and the north edge"
set cuts {}
cut "channel 0-1 west mouth, strip" x $e0x0 1 $e0y1 $e1y0
cut "channel 0-1 east mouth, column" x $e0x1 -1 $e0y1 $e1y0
cut "channel 1-2 west mouth, strip" x $e1x0 1 $e1y1 $e2y0
cut "channel 1-2 east mouth, junction" x $e1x1 -1 $e1y1 $e2y0
cut "channel 2-3 south mouth, junction" y $e2y0 1 $e2x1 $e3x0 $dead_end
cut "channel 2-3 north end, die edge" y $e2y1 -1 $e2x1 $e3x0
cut "junction south side, band" y $e1y1 1 $e1x1 $e3x0
cut "junction east side, band" x $e3x0 -1 $e1y1 $e2y0
cut "column north mouth, band" y $notch_y1 -1 $e0x1 $notch_x0

# Layer directions, widths and track positions
foreach name $layers {
  set layer [$tech findLayer $name]
  set direction($name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
  set width($name) [$layer getWidth]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    cannot_run "$name has no tracks"
  }
  set tracks($name) [expr {$direction($name) eq "horizontal" ? [$track_grid getGridY] : [$track_grid getGridX]}]
}

# Area of interest: every region, 2 um larger
set area_x0 [expr {min($e0x0, $e1x0) - 2 * $dbu}]
set area_y0 [expr {$e0y0 - 2 * $dbu}]
set area_x1 [expr {$notch_x0 + 2 * $dbu}]
set area_y1 [$die yMax]
proc in_area {x0 y0 x1 y1} {
  global area_x0 area_y0 area_x1 area_y1
  return [expr {$x1 > $area_x0 && $x0 < $area_x1 && $y1 > $area_y0 && $y0 < $area_y1}]
}

# Collect what takes tracks: supply wires and their vias, the block's
# obstructions, and the obstructions of the engines and macros
foreach name $layers { set blocking($name) {} }
proc add_blocking {layer x0 y0 x1 y1} {
  global blocking
  if {![info exists blocking($layer)]} { return }
  if {![in_area $x0 $y0 $x1 $y1]} { return }
  lappend blocking($layer) [list $x0 $y0 $x1 $y1]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        add_blocking [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      if {![in_area [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { continue }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getBlockVia] }
      lassign [$shape getViaXY] vx vy
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
        add_blocking [$layer getName] [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
          [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  add_blocking [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set bbox [$inst getBBox]
  if {![in_area [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} { continue }
  set ox [$bbox xMin]
  set oy [$bbox yMin]
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    cannot_run "[$inst getName] stands in $orient, which this count does not turn"
  }
  foreach part [$master getObstructions] {
    set layer [$part getTechLayer]
    if {$layer eq "NULL"} { continue }
    lassign [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] x0 y0 x1 y1
    if {$orient in {MY R180}} { lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1 }
    if {$orient in {MX R180}} { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
    add_blocking [$layer getName] [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]
  }
}
foreach name $layers {
  puts "$check: $name: [llength $blocking($name)] supply, keep-out and macro shapes near the channels"
}

# Count the free tracks of one layer across a span, each free of every
# blocking shape over a stretch along it. A track is taken when a wire of
# the layer's width on it would come within the spacing that the shape's
# width calls for.
proc free_tracks {name from to along_from along_to} {
  global direction width tracks blocking tech
  set layer [$tech findLayer $name]
  set half [expr {$width($name) / 2}]
  set taken {}
  foreach shape $blocking($name) {
    lassign $shape x0 y0 x1 y1
    if {$direction($name) eq "horizontal"} {
      lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
    } else {
      lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
    }
    set shape_width [expr {min($x1 - $x0, $y1 - $y0)}]
    set spacing [$layer getSpacing $shape_width [expr {$along1 - $along0}]]
    if {$along1 + $spacing <= $along_from || $along0 - $spacing >= $along_to} { continue }
    if {$across1 + $spacing + $half <= $from || $across0 - $spacing - $half >= $to} { continue }
    lappend taken [list [expr {$across0 - $spacing - $half}] [expr {$across1 + $spacing + $half}]]
  }
  set free 0
  set all 0
  foreach track $tracks($name) {
    if {$track - $half < $from || $track + $half > $to} { continue }
    incr all
    set clear 1
    foreach range $taken {
      if {$track > [lindex $range 0] && $track < [lindex $range 1]} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  return [list $free $all]
}

# Read the guides of the nets that come near the channels
puts "$check: reading $::env(GUIDES)"
set guide_file [open $::env(GUIDES) r]
set guides [dict create]
set net_count 0
set net ""
while {[gets $guide_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "(" || $line eq ""} { continue }
  if {$line eq ")"} {
    set net ""
    continue
  }
  set fields [split $line]
  if {[llength $fields] == 1} {
    set net $line
    incr net_count
    continue
  }
  if {[llength $fields] != 5 || $net eq ""} {
    close $guide_file
    cannot_run "unreadable guide line '$line'"
  }
  lassign $fields x0 y0 x1 y1 name
  if {$name ni $layers} { continue }
  if {![in_area $x0 $y0 $x1 $y1]} { continue }
  dict lappend guides $net [list $name $x0 $y0 $x1 $y1]
}
close $guide_file
if {$net ne ""} {
  cannot_run "$::env(GUIDES) ends inside the guides of $net"
}
if {$net_count == 0} {
  cannot_run "$::env(GUIDES) holds no guides"
}
puts "$check: $net_count nets in the guides, [dict size $guides] of them near the channels"

# Name the bus of a net by what it reaches through buffers and hold pads:
# an engine's port group, else a port group of the top, else the module of
# the logic at its ends
proc port_group {name} {
  set prefix [lindex [split $name _] 0]
  return [expr {$prefix in {desc wc in} ? "${prefix}_" : "control"}]
}
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}
set bus_cache [dict create]
proc bus_of {net_name} {
  global block bus_cache
  if {[dict exists $bus_cache $net_name]} {
    return [dict get $bus_cache $net_name]
  }
  set start [$block findNet $net_name]
  if {$start eq "NULL"} {
    cannot_run "the guides name $net_name, which the database does not hold"
  }
  set engine_ports {}
  set top_ports {}
  set modules {}
  set queue [list $start]
  set visited [dict create [$start getId] 1]
  while {[llength $queue] && [dict size $visited] < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend top_ports [lindex [split [$bterm getName] _] 0]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "deser_engine"} {
        lappend engine_ports [list [string range [$inst getName] 8 end] [port_group [[$iterm getMTerm] getName]]]
        continue
      }
      if {[is_repeater $master]} {
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne [$start getSigType]} { continue }
          if {[dict exists $visited [$next getId]]} { continue }
          dict set visited [$next getId] 1
          lappend queue $next
        }
        continue
      }
      set name [$inst getName]
      if {[regexp {g_queue\\?\[(\d+)} $name -> index]} {
        lappend modules "u_ingress queue $index"
      } elseif {[string first . $name] > 0} {
        lappend modules [lindex [split $name .] 0]
      }
    }
  }
  if {[llength $engine_ports]} {
    set groups [lsort -unique [lmap item $engine_ports { lindex $item 1 }]]
    set numbers [lsort -unique [lmap item $engine_ports { lindex $item 0 }]]
    set label "engine[expr {[llength $numbers] > 1 ? "s" : ""}] [join $numbers ,] [join $groups ,]"
  } elseif {[llength $top_ports]} {
    set label "top ports [join [lsort -unique $top_ports] ,]_"
  } elseif {[$start getSigType] eq "CLOCK"} {
    set label "top clock"
  } elseif {[llength $modules]} {
    set tally [dict create]
    foreach module $modules { dict incr tally $module }
    set label "top [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]"
  } else {
    set label "top logic"
  }
  dict set bus_cache $net_name $label
  return $label
}

# Keep the guides that overlap a box
proc guides_in {x0 y0 x1 y1} {
  global guides
  set kept [dict create]
  dict for {net boxes} $guides {
    foreach guide $boxes {
      lassign $guide name gx0 gy0 gx1 gy1
      if {$gx1 > $x0 && $gx0 < $x1 && $gy1 > $y0 && $gy0 < $y1} {
        dict lappend kept $net $guide
      }
    }
  }
  return $kept
}

# Count the nets that cross a cut, on each layer and in all
proc crossing {guides axis at from to} {
  global layers
  set nets [dict create]
  foreach name $layers { set on($name) 0 }
  dict for {net boxes} $guides {
    set seen {}
    foreach guide $boxes {
      lassign $guide name x0 y0 x1 y1
      if {$axis eq "x"} {
        set hit [expr {$x0 < $at && $x1 > $at && $y1 > $from && $y0 < $to}]
      } else {
        set hit [expr {$y0 < $at && $y1 > $at && $x1 > $from && $x0 < $to}]
      }
      if {$hit && $name ni $seen} {
        lappend seen $name
        incr on($name)
      }
    }
    if {[llength $seen]} {
      dict set nets $net 1
    }
  }
  set per_layer {}
  foreach name $layers { lappend per_layer $on($name) }
  return [list $per_layer [dict keys $nets]]
}

# Tally the nets of a list by bus, the small groups together
proc by_bus {nets} {
  set tally [dict create]
  foreach net $nets {
    dict incr tally [bus_of $net]
  }
  set parts {}
  set others 0
  foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $tally] {
    if {$count >= 5} {
      lappend parts "$bus $count"
    } else {
      incr others $count
    }
  }
  if {$others} {
    lappend parts "others $others"
  }
  return [join $parts ", "]
}

# Count the engine pins on the edges that face a region, by bus
proc facing_pins {region} {
  global engines
  lassign $region rx0 ry0 rx1 ry1
  set tally [dict create]
  set count 0
  set touch [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name inst} $engines {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set pin [$iterm getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$px >= $rx0 - $touch && $px <= $rx1 + $touch && $py >= $ry0 - $touch && $py <= $ry1 + $touch} {
        dict incr tally "engine [string range $name 8 end] [port_group [[$iterm getMTerm] getName]]"
        incr count
      }
    }
  }
  set parts {}
  foreach {bus pins} [lsort -stride 2 -index 1 -integer -decreasing $tally] {
    lappend parts "$bus $pins"
  }
  return [list $count [join $parts ", "]]
}

# Table rows
set rows {}
# The floorplan's rule counts a channel's nets against its tracks on M4 to
# M7 only, the layers above the cells' own wiring; the share on M2 to M7 is
# printed beside it.
proc row {label tracks_per_layer nets_per_layer nets} {
  global rows layers
  set free 0
  set upper 0
  foreach count $tracks_per_layer name $layers {
    incr free $count
    if {$name ni {M2 M3}} { incr upper $count }
  }
  set all_share [expr {$free ? 100.0 * $nets / $free : 1e9}]
  set share [expr {$upper ? 100.0 * $nets / $upper : 1e9}]
  lappend rows [list $label $tracks_per_layer $free $nets_per_layer $nets $share $upper $all_share]
  return $share
}

# Count each channel along its length: the tracks that run its whole
# length free, and the most nets that cross any tile boundary across it
dict for {name region} $regions {
  if {$name eq "junction"} { continue }
  lassign $region x0 y0 x1 y1
  set along [expr {$x1 - $x0 > $y1 - $y0 ? "x" : "y"}]
  set per_layer {}
  foreach layer $layers {
    set runs [expr {($direction($layer) eq "horizontal") == ($along eq "x")}]
    if {!$runs} {
      lappend per_layer 0
      continue
    }
    if {$along eq "x"} {
      lappend per_layer [lindex [free_tracks $layer $y0 $y1 $x0 $x1] 0]
    } else {
      lappend per_layer [lindex [free_tracks $layer $x0 $x1 $y0 $y1] 0]
    }
  }

  # Find the cut across the channel that most nets cross
  set boundaries [expr {$along eq "x" ? $tile_x : $tile_y}]
  set lo [expr {$along eq "x" ? $x0 : $y0}]
  set hi [expr {$along eq "x" ? $x1 : $y1}]
  set across_from [expr {$along eq "x" ? $y0 : $x0}]
  set across_to [expr {$along eq "x" ? $y1 : $x1}]
  set near [guides_in [expr {$x0 - $tile}] [expr {$y0 - $tile}] [expr {$x1 + $tile}] [expr {$y1 + $tile}]]
  set best {}
  set best_count -1
  foreach boundary $boundaries {
    if {$boundary <= $lo || $boundary >= $hi} { continue }
    lassign [crossing $near $along $boundary $across_from $across_to] layer_counts nets
    if {[llength $nets] > $best_count} {
      set best_count [llength $nets]
      set best [list $boundary $layer_counts $nets]
    }
  }
  lassign $best at layer_counts nets
  lassign [facing_pins $region] pin_count pin_buses
  set label "[dict get $titles $name], along its length"
  puts [format "%s: %s: %s x %s um; tracks along it %s; most nets across it %d at %s %s um" $check $label \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $per_layer [llength $nets] $along [microns $at]]
  puts "$check:   engine pins facing it: $pin_count ($pin_buses)"
  puts "$check:   nets across it by bus: [by_bus $nets]"
  set demand [expr {max([llength $nets], $pin_count)}]
  row $label $per_layer $layer_counts $demand
}

# Count each mouth across its cut, with the tracks free for a tile on
# either side of it
foreach item $cuts {
  lassign $item label axis at from to behind
  set per_layer {}
  foreach layer $layers {
    set crosses [expr {($direction($layer) eq "horizontal") == ($axis eq "x")}]
    if {!$crosses} {
      lappend per_layer 0
      continue
    }
    lappend per_layer [lindex [free_tracks $layer $from $to [expr {$at - $tile}] [expr {$at + $tile}]] 0]
  }
  if {$axis eq "x"} {
    set near [guides_in [expr {$at - $tile}] $from [expr {$at + $tile}] $to]
  } else {
    set near [guides_in $from [expr {$at - $tile}] $to [expr {$at + $tile}]]
  }
  lassign [crossing $near $axis $at $from $to] layer_counts nets
  puts [format "%s: %s: cut at %s %s um from %s to %s; tracks %s; nets %d" $check $label $axis \
    [microns $at] [microns $from] [microns $to] $per_layer [llength $nets]]
  puts "$check:   nets by bus: [by_bus $nets]"
  set demand [llength $nets]
  if {$behind ne ""} {
    lassign [facing_pins [dict get $regions $behind]] pin_count pin_buses
    puts "$check:   engine pins behind it, all of which must pass: $pin_count ($pin_buses)"
    set demand [expr {max($demand, $pin_count)}]
  }
  row $label $per_layer $layer_counts $demand
}

# Overflow of the global route by region, from the congestion report
proc region_of {x y} {
  global regions titles box notch e1x1 e3x0 e3y0 e0x0 e2y1
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return [dict get $titles $name] }
  }
  lassign [dict get $regions junction] jx0 jy0 jx1 jy1
  set near [expr {$x > $jx0 - $::near_junction && $x < $jx1 + $::near_junction && \
    $y > $jy0 - $::near_junction && $y < $jy1 + $::near_junction}]
  foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    lassign $box($name) x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return "over $name[expr {$near ? " near the junction" : ""}]"
    }
  }
  lassign $notch x0 y0 x1 y1
  if {$x >= $x0 && $y < $y1} { return "over the notch" }
  if {$x < $e0x0} { return "strip" }
  if {$x >= $e1x1 && $y >= [lindex $notch 3] && $y < $e3y0} { return "band" }
  if {$y >= $e2y1} { return "margin above engine 3" }
  return "elsewhere"
}
set near_junction [expr {40 * $dbu}]
set report [open $::env(CONGESTION) r]
set overflow [dict create]
set empty [dict create]
set entries 0
set units 0
set capacity ""
while {[gets $report line] >= 0} {
  if {[regexp {^violation type:|^\s*srcs:} $line]} {
    continue
  }
  if {[regexp {capacity:(\d+) usage:(\d+) overflow:(\d+)} $line -> capacity usage excess]} {
    continue
  }
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    close $report
    cannot_run "unreadable line in $::env(CONGESTION): '$line'"
  }
  if {$capacity eq ""} {
    close $report
    cannot_run "a tile in $::env(CONGESTION) has no capacity line before its box"
  }
  set where [region_of [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
  dict incr overflow $where $excess
  if {$capacity == 0} { dict incr empty $where $excess }
  incr entries
  incr units $excess
  set capacity ""
}
close $report
set zero 0
dict for {where count} $empty { incr zero $count }
puts [format "%s: global route overflow %d units on %d tiles, %d units (%.0f%%) on tiles of no capacity" \
  $check $units $entries $zero [expr {$units ? 100.0 * $zero / $units : 0.0}]]
foreach {where count} [lsort -stride 2 -index 1 -integer -decreasing $overflow] {
  set none [expr {[dict exists $empty $where] ? [dict get $empty $where] : 0}]
  puts [format "%s:   %-32s %5d units (%4.1f%%), %5d on tiles of no capacity" $check $where $count \
    [expr {100.0 * $count / $units}] $none]
}

# Print the table
puts ""
puts [format "%-40s %s %6s %s %6s %7s %6s" "Channel or mouth" \
  [join [lmap name $layers { format "%5s" $name }] ""] "tracks" [join [lmap name $layers { format "%5s" $name }] ""] "nets" "M2-M7" "M4-M7"]
foreach item $rows {
  lassign $item label tracks_per_layer free nets_per_layer nets share upper all_share
  puts [format "%-40s %s %6d %s %6d %6.0f%% %5.0f%%" $label \
    [join [lmap count $tracks_per_layer { format "%5d" $count }] ""] $free \
    [join [lmap count $nets_per_layer { format "%5d" $count }] ""] $nets $all_share $share]
}
puts ""

# Judge each row by the floorplan's rule
foreach item $rows {
  lassign $item label tracks_per_layer free nets_per_layer nets share upper all_share
  verdict [expr {$share < $share_limit}] [format "%s: %d nets on %d tracks of M4 to M7, %.0f%% (under %.0f%%)" \
    $label $nets $upper $share $share_limit]
}
finish
