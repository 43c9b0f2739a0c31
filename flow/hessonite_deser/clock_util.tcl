# Top clock tree: procedures of the tree stage (flow/hessonite_deser/cts.tcl)
# Expects block, dbu and engine_insertion, and for align_engines
# engine_pins.

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_buffer {master name x y input output} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}


# A register on the falling edge of tck sees its clock rise half a period
# late, and the balancing pulled every tck register to it (10.5 ns, r39).
# Clocks of 4 ns or more have latencies far under half their period, so
# such an arrival is taken from the falling edge.
proc latency {inst pin} {
  set object [get_pins [$inst getName]/$pin]
  set arrival [get_property $object arrival_max_rise]
  set clock [lindex [get_property $object clocks] 0]
  if {$arrival ne "" && $clock ne ""} {
    set period [get_property $clock period]
    if {$period >= 4000.0 && $arrival >= $period / 2} {
      set arrival [expr {$arrival - $period / 2}]
    }
  }
  return $arrival
}

# Clock latency of each group of sinks, late at SS
proc group_latencies {} {
  global block
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} { continue }
        dict lappend groups [expr {[$master getName] eq "deser_engine" ? "engine" : "sram"}] [latency $inst $name]
      }
      continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
    if {$clock ne "clk"} {
      dict lappend groups $clock [latency $inst CLK]
      continue
    }
    set group ungated
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set source [$driver getInst]
      if {[string match ICG* [[$source getMaster] getName]]} {
        set group gated
        break
      }
      set net [[$source findITerm A] getNet]
    }
    dict lappend groups $group [latency $inst CLK]
  }
  return $groups
}

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc report_latencies {stage} {
  global engine_insertion
  set groups [group_latencies]
  foreach group {ungated gated sram engine reg_clk tck} {
    lassign [summary [dict get $groups $group]] low mean high
    puts [format "%s: %s latency %.1f / %.1f / %.1f ps (min / mean / max over %d pins, late SS)" \
      $stage $group $low $mean $high [llength [dict get $groups $group]]]
  }
  lassign [summary [dict get $groups engine]] low mean high
  puts [format "%s: engine registers %.1f / %.1f / %.1f ps (pin latency plus insertion)" \
    $stage [expr {$low + $engine_insertion}] [expr {$mean + $engine_insertion}] [expr {$high + $engine_insertion}]]
  set top {}
  foreach group {ungated gated sram} {
    lappend top {*}[dict get $groups $group]
  }
  lassign [summary $top] low mean high
  puts [format "%s: top registers and SRAMs %.1f / %.1f / %.1f ps, spread %.1f ps" $stage $low $mean $high [expr {$high - $low}]]
  dict set groups top $top
  return $groups
}


# Tree nodes are buffers and clock gates; every other pin is a sink
proc node_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return {CLK GCLK}
  }
  if {[string match BUF* $master]} {
    return {A Y}
  }
  return {}
}

# Find, for each node below a net, the least margin of its sinks to the
# target. The engine branch is left out.
proc measure_margins {net target} {
  global margin
  set least 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match clk_engine* [$inst getName]]} { continue }
    set pins [node_pins $inst]
    if {$pins eq ""} {
      set arrival [latency $inst [[$iterm getMTerm] getName]]
      if {$arrival eq ""} { continue }
      set value [expr {$target - $arrival}]
    } else {
      set output [[$inst findITerm [lindex $pins 1]] getNet]
      if {$output eq "NULL"} { continue }
      set value [measure_margins $output $target]
      if {$value < 1e8} {
        set margin([$inst getName]) $value
      }
    }
    set least [expr {min($least, $value)}]
  }
  return $least
}

# Insert a chain of delay cells ahead of a pin. The tree stage names them
# clk_delay_N; a later stage sets delay_prefix to a name of its own.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_cells 0
if {![info exists delay_prefix]} {
  set delay_prefix clk_delay
}
proc insert_delay {iterm count} {
  global block delay_master delay_cells delay_prefix
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set next [new_clock_net ${delay_prefix}_net_$delay_cells]
    place_buffer $delay_master ${delay_prefix}_$delay_cells $x $y $net $next
    set net $next
    incr delay_cells
  }
  $iterm connect $net
}

# Delay each node by the margin that all its sinks share, less what its
# parents already took
proc pad_tree {net step applied} {
  global margin
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![info exists margin([$inst getName])]} { continue }
    set count [expr {round(($margin([$inst getName]) - $applied) / $step)}]
    set taken $applied
    if {$count > 0} {
      insert_delay $iterm $count
      set taken [expr {$applied + $count * $step}]
    }
    pad_tree [[$inst findITerm [lindex [node_pins $inst] 1]] getNet] $step $taken
  }
}


# Balance the top's registers and SRAMs at target (reg_clk and tck at their
# latest registers), in passes that legalize is called to place and
# measure again, at most passes of them
proc balance_tree {target passes step legalize stage} {
  global block delay_cells margin
  set groups [group_latencies]
  set targets [dict create clk $target]
  foreach other {reg_clk tck} {
    dict set targets $other [lindex [summary [dict get $groups $other]] 2]
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set before $delay_cells
    dict for {name clock_target} $targets {
      array unset margin
      set net [$block findNet $name]
      measure_margins $net $clock_target
      pad_tree $net $step 0
    }
    uplevel #0 $legalize
    puts "$stage: balancing pass $pass added [expr {$delay_cells - $before}] delay cells"
    if {$delay_cells == $before} { break }
  }
}

# Delay each engine's clock pin, ahead of its last repeater, to the top's
# mean less the engine's insertion
proc align_engines {passes step legalize stage} {
  global engine_pins engine_insertion delay_cells
  set groups [group_latencies]
  set top {}
  foreach group {ungated gated sram} {
    lappend top {*}[dict get $groups $group]
  }
  set top_mean [lindex [summary $top] 1]
  set engine_target [expr {$top_mean - $engine_insertion}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set before $delay_cells
    foreach iterm $engine_pins {
      set inst [$iterm getInst]
      set count [expr {round(($engine_target - [latency $inst clk]) / $step)}]
      if {$count > 0} {
        set last_repeater [[[$iterm getNet] getFirstOutput] getInst]
        insert_delay [$last_repeater findITerm A] $count
      }
    }
    uplevel #0 $legalize
    if {$delay_cells == $before} { break }
  }
  foreach iterm $engine_pins {
    set inst [$iterm getInst]
    puts [format "%s: %s clock pin at %.1f ps for %.1f ps" $stage [$inst getName] [latency $inst clk] $engine_target]
  }
}

# The engines' clock pins
proc find_engine_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "deser_engine"} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Clock detours. The global route takes a clock wire that crosses an engine
# round it, through the channels, where the placement estimate draws it
# straight across: in r31's first tree one such net read 74.5 ps on the
# estimate and 400.4 ps on the global route, ahead of most of the top's
# registers. Here every engine and SRAM blocks clock wires in both
# directions, and a buffer goes at the corner of each detour, so that every
# piece of a clock net runs inside its own box and the estimate sees the
# wire that the router will lay. Returns the number of buffers.
proc clock_detours {directory legalize stage} {
  global block dbu
  file mkdir $directory
  set die [$block getDieArea]
  set map [open $directory/clock_map.txt w]
  puts $map [format "grid 2.0 %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set core [$block getCoreArea]
  puts $map [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    puts $map [format "PHV %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $map [format "P %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $map

  set buffer_cell BUFx12f_ASAP7_75t_L
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set pins [open $directory/clock_pins_$round.txt w]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} { continue }
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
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
          set driver [format "%s %.3f %.3f" [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
      }
      if {$driver eq "" || $sinks eq {}} { continue }
      puts $pins "[$net getName] $driver [join $sinks]"
    }
    close $pins

    exec python3 scripts/detour.py $directory/clock_map.txt $directory/clock_pins_$round.txt \
      $directory/clock_waypoints_$round.txt >@ stdout
    set waypoints [open $directory/clock_waypoints_$round.txt]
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
        error "$stage: found [llength $loads] of the [llength $wanted] loads of clock net $net_name"
      }
      set name clk_detour_${round}_$count
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $loads -location $location \
        -buffer_name $name -net_name clk_detour_net_${round}_$count
      # with one load the resizer keeps names of its own, so the new net is
      # found from the load
      set new_net [$block findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]]
      if {$new_net eq "NULL" || $new_net eq [$block findNet $net_name]} {
        error "$stage: no buffer was inserted on clock net $net_name"
      }
      $new_net setSigType CLOCK
      incr count
    }
    close $waypoints
    puts "$stage: clock detour round $round inserted $count buffers"
    incr total $count
    if {$count == 0} { break }
    uplevel #0 $legalize
  }
  if {$count != 0} {
    error "$stage: clock detour buffers still needed after four rounds"
  }
  return $total
}
