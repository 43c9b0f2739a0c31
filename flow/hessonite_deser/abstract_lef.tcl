# Top abstract of the L
# The notch must come out of the abstract with no pin, obstruction or
# supply shape, since the packet-crypto block is placed in it.

set build build/flow/hessonite_deser
set platform $::env(FLOW_HOME)/platforms/asap7
set output $build/hessonite_deser.lef
set unchecked $output.unchecked
file delete $output $unchecked
read_db $build/9_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Find the notch from its placement blockage at the die's southeast corner
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  error "abstract_lef: no blockage at the die's southeast corner marks the notch"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
puts "abstract_lef: notch x [microns $notch_x0] to [microns $notch_x1], y [microns $notch_y0] to [microns $notch_y1] um"

# Write the abstract with each used layer blocked over the whole die
set raw $build/hessonite_deser.full.lef
write_abstract_lef -bloat_occupied_layers $raw

# Cut the notch out of every obstruction. The abstract blocks each layer
# with one rectangle, and any other line in the OBS section stops the run.
set notch_um [lmap value $notch {expr {$value / double($dbu)}}]
proc without_notch {x0 y0 x1 y1} {
  lassign $::notch_um nx0 ny0 nx1 ny1
  if {$x1 <= $nx0 || $x0 >= $nx1 || $y1 <= $ny0 || $y0 >= $ny1} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  set pieces {}
  if {$x0 < $nx0} { lappend pieces [list $x0 $y0 $nx0 $y1] }
  if {$x1 > $nx1} { lappend pieces [list $nx1 $y0 $x1 $y1] }
  set left [expr {max($x0, $nx0)}]
  set right [expr {min($x1, $nx1)}]
  if {$y0 < $ny0} { lappend pieces [list $left $y0 $right $ny0] }
  if {$y1 > $ny1} { lappend pieces [list $left $ny1 $right $y1] }
  return $pieces
}
set input [open $raw]
set lef [open $unchecked w]
set in_obstructions 0
set cut 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    foreach piece [without_notch $x0 $y0 $x1 $y1] {
      puts $lef [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
    incr cut
    continue
  } elseif {$in_obstructions && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
    close $lef
    error "abstract_lef: unexpected line in the abstract's obstructions: $line"
  }
  puts $lef $line
}
close $input
close $lef
file delete $raw
puts "abstract_lef: cut the notch out of $cut obstructions"

# Read the abstract back into a database of its own
set database [odb::dbDatabase_create]
odb::read_lef $database $platform/lef/asap7_tech_1x_201209.lef
odb::read_lef $database $unchecked
set master [$database findMaster hessonite_deser]
if {$master eq "NULL"} {
  error "abstract_lef: $unchecked holds no macro hessonite_deser"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "abstract_lef: the macro is [microns [$master getWidth]] x [microns [$master getHeight]] um, the die [microns [$die dx]] x [microns [$die dy]] um"
}

# Count every pin shape, supply shape and obstruction that reaches into
# the notch; a shape along its edge is outside
proc in_notch {box} {
  lassign $::notch x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
proc shape_name {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    return "via [expr {$via eq "NULL" ? "" : [$via getName]}]"
  }
  return [[$box getTechLayer] getName]
}
set found {}
set examples {}
set reach {}
proc extend_reach {box} {
  lassign $::notch x0 y0 x1 y1
  set overlap [list [expr {max([$box xMin], $x0)}] [expr {max([$box yMin], $y0)}] \
    [expr {min([$box xMax], $x1)}] [expr {min([$box yMax], $y1)}]]
  if {$::reach eq ""} {
    set ::reach $overlap
    return
  }
  set ::reach [list [expr {min([lindex $::reach 0], [lindex $overlap 0])}] [expr {min([lindex $::reach 1], [lindex $overlap 1])}] \
    [expr {max([lindex $::reach 2], [lindex $overlap 2])}] [expr {max([lindex $::reach 3], [lindex $overlap 3])}]]
}
foreach mterm [$master getMTerms] {
  set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply [$mterm getName]" : "pin"}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {![in_notch $box]} { continue }
      dict incr found "$kind [shape_name $box]"
      extend_reach $box
      if {[llength $examples] < 5} {
        lappend examples "[$mterm getName] [shape_name $box] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      }
    }
  }
}
foreach box [$master getObstructions] {
  if {[in_notch $box]} {
    dict incr found "obstruction [shape_name $box]"
    extend_reach $box
  }
}
if {[dict size $found]} {
  dict for {kind count} $found {
    puts "abstract_lef: $count shapes of $kind in the notch"
  }
  foreach example $examples {
    puts "abstract_lef: for example $example um"
  }
  lassign $reach x0 y0 x1 y1
  puts "abstract_lef: they reach into the notch over x [microns $x0] to [microns $x1] and y [microns $y0] to [microns $y1] um"
  error "abstract_lef: FAIL the notch holds [tcl::mathop::+ {*}[dict values $found]] shapes of the abstract; left in $unchecked"
}
file rename -force $unchecked $output
puts "abstract_lef: wrote $output, [llength [$master getMTerms]] pins, the notch clear"
