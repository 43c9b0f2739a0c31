# Floorplan helpers shared by both levels

# Pins are placed on tracks by design, so their snapping is no news
suppress_message PPL 70

# Instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc master_width {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_height {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place and fix a macro with its lower left corner at x y (um). x goes to
# the site grid and y up to the M4 track grid, so that the macro's M4 pins
# lie on tracks.
proc place_at {inst x y orientation {x_pitch 0.054}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_grid [expr {round($x_pitch * $dbu)}]
  set y_grid [expr {round(0.048 * $dbu)}]
  set x_dbu [expr {round($x * $dbu / $x_grid) * $x_grid}]
  set y_dbu [expr {int(ceil(round($y * $dbu) / double($y_grid))) * $y_grid}]
  $inst setOrient $orientation
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}] $orientation]
}

# A hard placement blockage over a macro and its halo
proc block_placement_around {inst halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Port names matching glob patterns, in bus order
proc port_names {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Spread pins evenly along one side between two offsets (um) from the
# side's lower or left end. West and east pins are on M4, north and south
# ones on M5, each on its layer's track grid.
proc place_side {names side from to} {
  set count [llength $names]
  if {$count == 0} { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  if {$side in {west east}} {
    set layer M4
    set pitch 0.048
    set offset 0.012
    set size {0.240 0.024}
  } else {
    set layer M5
    set pitch 0.048
    set offset 0.012
    set size {0.024 0.240}
  }
  set tracks [expr {int(($to - $from) / $pitch)}]
  if {$tracks < 2 * $count} {
    error "place_side: $count pins do not fit on $side between $from and $to um"
  }
  set step [expr {$tracks / double($count)}]
  set index 0
  foreach name $names {
    set track [expr {int(ceil($from / $pitch)) + int($index * $step + $step / 2)}]
    set position [expr {$offset + $track * $pitch}]
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s side, %.1f to %.1f um, %.3f um apart" \
    $count $side $from $to [expr {$step * $pitch}]]
}

# Stop if any signal pin was left without a place
proc check_unplaced_pins {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "floorplan: [llength $missing] pins have no place: [lrange $missing 0 9]"
  }
}

# Move the cells that global placement left inside a placement blockage to
# its nearest open edge, where the legalizer finds rows close by. A cell
# drawn into a long channel that holds no rows is otherwise further from
# a legal site than the legalizer searches.
proc pull_out_of_blockages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(1.0 * $dbu)}]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    # an edge is open where the point just outside its middle is free and
    # inside the core
    set core [$block getCoreArea]
    set edges {}
    foreach {edge px py} [list west [expr {$x0 - $step}] [expr {($y0 + $y1) / 2}] \
                            east [expr {$x1 + $step}] [expr {($y0 + $y1) / 2}] \
                            south [expr {($x0 + $x1) / 2}] [expr {$y0 - $step}] \
                            north [expr {($x0 + $x1) / 2}] [expr {$y1 + $step}]] {
      set free [expr {$px > [$core xMin] && $px < [$core xMax] && $py > [$core yMin] && $py < [$core yMax]}]
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$px > $ox0 && $px < $ox1 && $py > $oy0 && $py < $oy1} { set free 0 }
      }
      if {$free} { lappend edges $edge }
    }
    if {$edges eq {}} { continue }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} { continue }
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set cx [expr {$x + $width / 2}]
      set cy [expr {$y + $height / 2}]
      if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} { continue }
      set best ""
      foreach edge $edges {
        set distance [dict get [list west [expr {$cx - $x0}] east [expr {$x1 - $cx}] south [expr {$cy - $y0}] north [expr {$y1 - $cy}]] $edge]
        if {$best eq "" || $distance < $best_distance} {
          set best $edge
          set best_distance $distance
        }
      }
      switch $best {
        west  { set x [expr {$x0 - $width - $step}] }
        east  { set x [expr {$x1 + $step}] }
        south { set y [expr {$y0 - $height - $step}] }
        north { set y [expr {$y1 + $step}] }
      }
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "place: moved $moved cells out of placement blockages"
}
