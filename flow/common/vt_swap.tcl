# Threshold swap on the routed database
# Expects LEVEL. Reads 8_clean and its extraction (8_clean.spef), writes
# 8_vt. Only threshold flavours change: they share each cell's outline and
# pins, so the route stands as it is and only the GDS changes.

set level $::env(LEVEL)
set input 8_clean
set output 8_vt
set ::clock_tree_built 1
set ::env(CORNERS) "SS FF"
source flow/common/open.tcl

set block [ord::get_db_block]
set spef $build/$input.spef
if {![file readable $spef]} {
  error "vt_swap: cannot read $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
report_stage ${output}_before

# Swap a cell to the next flavour towards fast or slow, if the kit has it
proc next_flavour {master direction} {
  set name [$master getName]
  set order {_R _L _SL}
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $name -> stem flavour]} { return "" }
  set index [expr {[lsearch $order $flavour] + ($direction eq "fast" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# The data cells of a path, with its launching register: no clock gate or
# macro
proc path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} { continue }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst in $cells} { continue }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { continue }
    if {[$master isSequential] && [llength $cells] > 0} { continue }
    lappend cells $inst
  }
  return $cells
}

# The cells of every path, each once, read before any swap or query: a
# swap or a new query frees the paths found before it, and reading one
# afterwards stopped the top's session in OpenSTA (Path::prevArc, r42)
proc cells_of {paths} {
  set cells {}
  set seen [dict create]
  foreach path_end $paths {
    foreach inst [path_cells $path_end] {
      if {[dict exists $seen [$inst getName]]} { continue }
      dict set seen [$inst getName] 1
      lappend cells $inst
    }
  }
  return $cells
}

# Swap cells on the paths short of setup at SS to a faster flavour, with
# a margin for the extraction's spread between sessions
set margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 3.0}]
set margin_ns [expr {$margin / 1000.0}]
set swaps [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin_ns -group_path_count 500 -endpoint_path_count 1]
  if {[llength $paths] == 0} { break }
  set changed 0
  foreach inst [cells_of $paths] {
    set faster [next_flavour [$inst getMaster] fast]
    if {$faster eq "" || $faster eq "NULL"} { continue }
    if {![dict exists $swaps [$inst getName]]} { dict set swaps [$inst getName] [[$inst getMaster] getName] }
    $inst swapMaster $faster
    incr changed
  }
  puts "vt_swap: setup round $round, [llength $paths] endpoints under $margin ps, $changed cells one flavour faster"
  if {$changed == 0} { break }
}
report_stage ${output}_setup

# Slew: the driver of each pin over the slew limit less VT_SLEW_MARGIN ps
# (10 unless set) takes a faster flavour. On r41's engine the 18 loads of
# one net behind a BUFx2 read up to 345.5 ps at SS against 320, in the
# flow's extraction and in sign-off's alike; the same cell in SLVT drives
# them at 307.6 ps. The limit is tightened for the search only.
set slew_limit [expr {[info exists ::env(VT_SLEW_LIMIT)] ? $::env(VT_SLEW_LIMIT) : 320.0}]
set slew_margin [expr {[info exists ::env(VT_SLEW_MARGIN)] ? $::env(VT_SLEW_MARGIN) : 10.0}]
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} { continue }
    if {[llength $line] != 5 || ![string is double [lindex $line 2]]} {
      error "vt_swap: cannot read the slew report line '$line'"
    }
    lappend pins [lindex $line 0]
  }
  return $pins
}
proc slew_drivers {pins} {
  set block [ord::get_db_block]
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && $inst ni $drivers} { lappend drivers $inst }
    }
  }
  return $drivers
}
set slew_fixed [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators [expr {$slew_limit - $slew_margin}]]
  if {[llength $pins] == 0} { break }
  set changed 0
  foreach inst [slew_drivers $pins] {
    dict set slew_fixed [$inst getName] 1
    set faster [next_flavour [$inst getMaster] fast]
    if {$faster eq "" || $faster eq "NULL"} { continue }
    if {![dict exists $swaps [$inst getName]]} { dict set swaps [$inst getName] [[$inst getMaster] getName] }
    $inst swapMaster $faster
    incr changed
  }
  puts "vt_swap: slew round $round, [llength $pins] pins over [expr {$slew_limit - $slew_margin}] ps, $changed drivers one flavour faster"
  if {$changed == 0} { break }
}
set left [slew_violators [expr {$slew_limit - $slew_margin}]]
set_max_transition $slew_limit [current_design]
puts "vt_swap: [llength $left] pins over [expr {$slew_limit - $slew_margin}] ps of slew left"

# Pad hold at FF by slower flavours on the data cells of each path short
# of hold, where the cell's worst setup path at SS keeps the margin and
# its loads stay under the slew search's limit; no driver that the slew
# rounds swapped is slowed
set hold_target [expr {[info exists ::env(VT_HOLD_TARGET)] ? $::env(VT_HOLD_TARGET) : 1.0}]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max [expr {$hold_target / 1000.0}] -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} { break }
  set changed 0
  foreach inst [cells_of $paths] {
    if {[dict exists $slew_fixed [$inst getName]]} { continue }
    set slower [next_flavour [$inst getMaster] slow]
    if {$slower eq "" || $slower eq "NULL"} { continue }
    set old [$inst getMaster]
    $inst swapMaster $slower
    set slew_ok 1
    foreach out [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
        if {[get_property $load slew_max] > $slew_limit - $slew_margin} { set slew_ok 0 }
      }
    }
    if {!$slew_ok} {
      $inst swapMaster $old
      continue
    }
    set worst [get_property [lindex [find_timing_paths -through [get_pins -of_objects [get_cells [$inst getName]]] -path_delay max -corner slow] 0] slack]
    if {$worst < $margin_ns} {
      $inst swapMaster $old
      continue
    }
    if {![dict exists $swaps [$inst getName]]} { dict set swaps [$inst getName] [$old getName] }
    incr changed
  }
  puts "vt_swap: hold round $round, [llength $paths] endpoints under $hold_target ps at FF, $changed cells one flavour slower"
  if {$changed == 0} { break }
}

set swapped {}
dict for {name master} $swaps {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} { lappend swapped $inst }
}
puts "vt_swap: [llength $swapped] cells in another flavour"
report_stage $output
report_checks -path_delay max -corner slow -format full -digits 1 > $build/reports/$output.setup.rpt
report_checks -path_delay min -corner fast -format full -digits 1 > $build/reports/$output.hold.rpt

# The route is untouched: the swap changes masters of the same outline
foreach inst $swapped {
  set old [[ord::get_db] findMaster [dict get $swaps [$inst getName]]]
  set new [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "vt_swap: [$inst getName] changed outline from [$old getName] to [$new getName]"
  }
}

write_db $build/$output.odb
puts "vt_swap: wrote $build/$output.odb"
