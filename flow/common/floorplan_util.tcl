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
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_grid [expr {round(0.054 * $dbu)}]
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
