# Clock leaf split on the routed database (not in the flow)
# Run r42 ran it on r41's routed engine ahead of the timing ECO, from
# commit 1317530 with the single-pin guard added after, and left it out:
# on the ECO's routed database the worst clock slew at TT rose from
# 124.1 to 165.4 ps and the flow read 32 leaves over 60 ps, since the
# copies hang on the level above, whose nets then spanned up to 131.6 um
# at one driver. It stays for the record of that run.
#
# Expects LEVEL and CORNER=TT. Reads 8_route, writes 8_split for the timing
# ECO, which routes every signal again from the guides (ECO_REROUTE =
# guides): the extraction here drops the router's patches, so 8_split is
# no database to route from otherwise.
#
# Sign-off limits clock slew to 60 ps at TT. On r41's final engine the
# leaves that missed it were long or heavy: a BUFx12f driving 11 registers
# spread over 82 um (135.4 ps), a BUFx16f driving 26 register-file clock
# pins of 65 fF (97.3 ps). ASAP7's M2 to M5 carry 19 to 46 ohm a micron,
# so the wire's resistance, not the driver, sets these slews. Each leaf
# with a clock pin over SPLIT_SLEW (ps at TT, 50 unless set) is cut by
# recursive bisection into groups of at most SPLIT_SINKS pins (6 unless
# set) within SPLIT_SPAN um (25 unless set). The driver keeps the group
# nearest to it and each other group gets a copy of the driver at its
# centre, fed from the driver's own input, so that the registers keep the
# tree's depth and about its latency. Only the copies move when the cells
# are legalized.

set level $::env(LEVEL)
set input [expr {[info exists ::env(SPLIT_INPUT)] ? $::env(SPLIT_INPUT) : "8_route"}]
set output [expr {[info exists ::env(SPLIT_OUTPUT)] ? $::env(SPLIT_OUTPUT) : "8_split"}]
set ::clock_tree_built 1
source flow/common/open.tcl
if {$corner ne "TT"} {
  error "clock_split: read at $corner, where the slew limit holds at TT"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
if {![grt::have_routes]} {
  error "clock_split: $input.odb holds no global route"
}
file mkdir $build/reports

set target [expr {[info exists ::env(SPLIT_SLEW)] ? $::env(SPLIT_SLEW) : 50.0}]
set most [expr {[info exists ::env(SPLIT_SINKS)] ? $::env(SPLIT_SINKS) : 6}]
set span [expr {[info exists ::env(SPLIT_SPAN)] ? $::env(SPLIT_SPAN) : 25.0}]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.before.spef
read_spef $build/$output.before.spef
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# The clock nets' load pins, each with its slew at TT
proc clock_loads {block} {
  set loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        error "clock_split: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend loads [list $net $iterm [get_property $pin slew_max]]
    }
  }
  return $loads
}
set loads [clock_loads $block]
if {[llength $loads] < 1000} {
  error "clock_split: only [llength $loads] clock pins found"
}
set over_limit 0
set worst 0.0
set nets [dict create]
foreach load $loads {
  lassign $load net iterm slew
  if {$slew > 60.0} { incr over_limit }
  set worst [expr {max($worst, $slew)}]
  if {$slew > $target} { dict set nets [$net getName] $net }
}
puts [format "clock_split: %d clock pins, %d over 60 ps at TT (worst %.1f ps), %d nets with a pin over %.1f ps" \
  [llength $loads] $over_limit $worst [dict size $nets] $target]

# Recursive bisection along the longer side of each group's box
proc bisect {sinks most span units} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {[llength $sinks] <= $most && max($width, $height) <= $span} {
    return [list $sinks]
  }
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $most $span $units] \
                 [bisect [lrange $sorted $half end] $most $span $units]]
}

# Start the incremental global route, so that the copies' nets get guides
global_route -start_incremental

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] 1
}
set report [open $build/reports/$output.changes.txt w]
set copies 0
set left 0
foreach name [lsort [dict keys $nets]] {
  set net [dict get $nets $name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock_split: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend sinks [list $iterm $x $y]
  }
  # The top's tree balances each engine's clock pin on its own (its
  # insertion delay), so a net that reaches an engine keeps its driver
  set partition 0
  foreach sink $sinks {
    if {[[[[lindex $sink 0] getInst] getMaster] getName] eq "deser_engine"} { set partition 1 }
  }
  if {$partition} {
    puts "clock_split: $name reaches an engine's clock pin, left"
    incr left
    continue
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    puts "clock_split: $name has no cell driver or reaches a port, left"
    incr left
    continue
  }
  set source [$driver getInst]
  set master [$source getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "clock_split: $name is driven by [$source getName] ([$master getName]), no buffer, left"
    incr left
    continue
  }
  if {[llength $sinks] < 2} {
    puts "clock_split: $name drives a single pin, nothing to split, left"
    incr left
    continue
  }
  set feed [[$source findITerm A] getNet]
  set groups [bisect $sinks $most $span $units]
  if {[llength $groups] < 2} {
    set sorted [lsort -integer -index 1 $sinks]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  # The driver keeps the group whose centre lies nearest to it
  lassign [$driver getAvgXY] found driver_x driver_y
  set nearest -1
  set distance 1e18
  set centres {}
  foreach group $groups {
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest [llength $centres]
    }
    lappend centres [list $x $y]
  }
  set part 0
  foreach group $groups centre $centres {
    if {$part == $nearest} {
      incr part
      continue
    }
    set copy_name "[$source getName]_split$part"
    set copy [odb::dbInst_create $block $master $copy_name]
    if {$copy eq "NULL"} {
      error "clock_split: cannot create $copy_name"
    }
    lassign $centre x y
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    set copy_net [odb::dbNet_create $block "[$net getName]_split$part"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts $report "added $copy_name [$master getName] on [$feed getName], [llength $group] pins of $name"
    incr copies
    incr part
  }
}
close $report
puts "clock_split: $copies copies of leaf drivers added, $left nets left"

# Legalize with every other cell locked, so that only the copies move
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} { continue }
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build/reports/$output.congestion.rpt

# Slew on the estimated wires of the changed nets is no sign-off figure;
# the timing ECO's extraction after its route is
write_db $build/$output.odb
puts "clock_split: wrote $build/$output.odb"
