# Detour buffers
# The engines leave the top only M7 over them, which runs north and south,
# so a connection whose box holds no L or Z shape of free layers must leave
# its box. The global router finds such detours slowly or not at all, and
# the resizer's long-wire buffers sit on straight lines across the engines.
# A buffer at the corner of each detour gives pieces that route inside
# their own boxes.

set level hessonite_deser
set input 6_shift
set ::clock_tree_built 1
source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
file mkdir $build/detour

# Layers the top routes signals on, by direction
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend routing $layer
  }
}

# Write the obstacle map: each box and the directions it blocks
proc blocked_directions {boxes area} {
  global routing
  set kind ""
  foreach direction {HORIZONTAL VERTICAL} letter {H V} {
    set free 0
    foreach layer $routing {
      if {[$layer getDirection] ne $direction} { continue }
      set covered 0
      foreach {layer_name box_area} $boxes {
        if {$layer_name eq [$layer getName]} { set covered [expr {$covered + $box_area}] }
      }
      if {$covered < 0.9 * $area} { set free 1 }
    }
    if {!$free} { append kind $letter }
  }
  return $kind
}

set die [$block getDieArea]
set map [open $build/detour/map.txt w]
puts $map [format "grid 2.0 %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
proc write_box {channel kind box} {
  global dbu
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
write_box $map core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set boxes {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} { continue }
    lappend boxes [$layer getName] [expr {double([$obstruction getDX]) * [$obstruction getDY]}]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  write_box $map "P[blocked_directions $boxes $area]" [$inst getBBox]
}
foreach obstruction [$block getObstructions] {
  write_box $map HV [$obstruction getBBox]
}
foreach blockage [$block getBlockages] {
  write_box $map P [$blockage getBBox]
}
close $map

# Find the detours and buffer them, until every piece routes in its box
set buffer_cell BUFx4_ASAP7_75t_L
set total 0
for {set round 1} {$round <= 4} {incr round} {
  set pins [open $build/detour/pins_$round.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set driver ""; set sinks {}; break }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      # a pin on a block's edge is reached from just outside it
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set edge [$inst getBBox]
        set west [expr {$x - [$edge xMin] / double($dbu)}]
        set east [expr {[$edge xMax] / double($dbu) - $x}]
        set south [expr {$y - [$edge yMin] / double($dbu)}]
        set north [expr {[$edge yMax] / double($dbu) - $y}]
        set nearest [tcl::mathfunc::min $west $east $south $north]
        if {$nearest == $west} {
          set x [expr {$x - 1.5}]
        } elseif {$nearest == $east} {
          set x [expr {$x + 1.5}]
        } elseif {$nearest == $south} {
          set y [expr {$y - 1.5}]
        } else {
          set y [expr {$y + 1.5}]
        }
      }
      set point [format "%.3f %.3f" $x $y]
      if {[$iterm isOutputSignal]} {
        set driver "[$iterm getName] $point"
      } else {
        lappend sinks "[$iterm getName] $point"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver [format "%s %.3f %.3f" [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    if {$driver eq "" || $sinks eq {}} { continue }
    puts $pins "[$net getName] $driver [join $sinks]"
  }
  close $pins

  exec python3 scripts/detour.py $build/detour/map.txt $build/detour/pins_$round.txt $build/detour/waypoints_$round.txt >@ stdout
  set waypoints [open $build/detour/waypoints_$round.txt]
  set count 0
  while {[gets $waypoints line] >= 0} {
    set net_name [lindex $line 0]
    set location [lrange $line 1 2]
    set wanted [lrange $line 3 end]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_full_name $pin] in $wanted} { lappend loads $pin }
    }
    if {[llength $loads] != [llength $wanted]} {
      error "detour: found [llength $loads] of the [llength $wanted] loads of $net_name"
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $loads -location $location \
      -buffer_name detour_${round}_$count -net_name detour_net_${round}_$count
    incr count
  }
  close $waypoints
  puts "detour: round $round inserted $count buffers"
  incr total $count
  if {$count == 0} { break }
  detailed_placement
}
if {$count != 0} {
  error "detour: buffers still needed after four rounds"
}
check_placement -verbose
puts "detour: $total buffers in all"

# Estimate clock wires on M5, as the tree stage does. With the platform's
# default the tree read 150 ps longer at the top's registers than at the
# engines' clock pins, and the report showed misses that were not there.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage 6_detour
write_db $build/6_detour.odb
puts "detour: wrote $build/6_detour.odb"
