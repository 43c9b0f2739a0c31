# Floorplan and scan targets of a placed level
# Usage: LEVEL=deser_engine DATABASE=build/.../5_place.odb openroad -exit scripts/check_floorplan.tcl
# On a stitched database (5_stitch.odb) the chains are traced as well.
# LEGALIZED=0 marks a database from global placement, whose cells may still
# overlap the macro halos.
# Holds the database and the flow's settings to the specification's
# floorplan and scan targets. Every target that cannot be judged fails.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {$level ni {deser_engine hessonite_deser} || ![file exists $database]} {
  puts "check: FAIL set LEVEL to deser_engine or hessonite_deser and DATABASE to a placed database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc result {ok text} {
  global passed failed
  if {$ok} {
    puts "check: pass $text"
    incr passed
  } else {
    puts "check: FAIL $text"
    incr failed
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc property {name} {
  set found [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$found eq "NULL"} {
    return ""
  }
  return [$found getValue]
}

proc limit {key} {
  global level
  set file signoff/$level.limits.toml
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line "^$key\\s*=\\s*\"?(\[^\"\\s\]+)" $text -> value]} {
    return ""
  }
  return $value
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts "check: $level from $database, die [um [$die dx]] x [um [$die dy]] um"

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization: the engine core is sized for 54% from the synthesized cells
# and the macros, and the floorplan records both
if {$level eq "deser_engine"} {
  set synthesized [property synthesized_cell_area]
  set target [property target_utilization]
  if {$synthesized eq "" || $target eq ""} {
    result 0 "utilization: the floorplan left no record of its sizing"
  } else {
    set planned [expr {($synthesized + $macro_area) / $core_area}]
    result [expr {abs($target - 0.54) < 1e-6 && abs($planned - 0.54) < 0.01}] \
      [format "utilization at the floorplan %.1f%% (target %.0f%%, synthesized cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * $planned}] [expr {100 * $target}] $synthesized $macro_area $core_area]
  }
  set aspect [expr {[$core dx] / double([$core dy])}]
  result [expr {abs($aspect - 1.4) < 0.05}] [format "aspect %.2f:1 (target 1.4:1)" $aspect]
}
puts [format "check: note placed utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Keep-outs: a hard blockage over every macro and its 2 um halo
set halo [expr {round(2.0 * $dbu)}]
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach rect $blockages {
    if {[$rect xMin] <= [$box xMin] - $halo && [$rect yMin] <= [$box yMin] - $halo &&
        [$rect xMax] >= [$box xMax] + $halo && [$rect yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}
result [expr {[llength $macros] && ![llength $bare]}] "keep-outs: [llength $macros] macros each under a blockage with a 2 um halo [lrange $bare 0 3]"

# Keep-outs: no cell inside a macro's halo
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach cell $cells {
    if {![$cell isPlaced]} { continue }
    set rect [$cell getBBox]
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
      incr crowded
    }
  }
}
if {[info exists ::env(LEGALIZED)] && !$::env(LEGALIZED)} {
  puts "check: note cells are not legalized yet, so $crowded cells inside a macro halo are not judged"
} else {
  result [expr {$crowded == 0}] "keep-outs: $crowded cells inside a macro halo"
}

# Keep-outs: the top's southeast quarter holds nothing of this block
set notch ""
if {$level eq "hessonite_deser"} {
  foreach rect $blockages {
    if {[$rect xMax] == [$die xMax] && [$rect yMin] == [$die yMin] && [$rect xMin] > [$die xMin] && [$rect yMax] < [$die yMax]} {
      set notch $rect
    }
  }
  if {$notch eq ""} {
    result 0 "keep-outs: no placement blockage over the southeast quarter"
  } else {
    set share [expr {[$notch getDX] * double([$notch getDY]) / ([$die dx] * double([$die dy]))}]
    result [expr {$share > 0.2 && $share < 0.3}] [format "keep-outs: the southeast blockage is %.0f x %.0f um, %.0f%% of the die" \
      [um [$notch getDX]] [um [$notch getDY]] [expr {100 * $share}]]
    set layers {}
    foreach obstruction [$block getObstructions] {
      set rect [$obstruction getBBox]
      # The wiring keep-out may stop up to 0.2 um short of the first row
      if {[$rect xMin] <= [$notch xMin] && [$rect yMin] <= [$notch yMin] && [$rect xMax] >= [$notch xMax] && [$rect yMax] >= [$notch yMax] - round(0.2 * $dbu)} {
        lappend layers [[$rect getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {$layer ni $layers} {
        lappend missing $layer
      }
    }
    result [expr {![llength $missing]}] "keep-outs: routing obstructions over the southeast quarter on M1 to M9 [expr {[llength $missing] ? "missing $missing" : ""}]"
    set inside 0
    foreach inst [$block getInsts] {
      set rect [$inst getBBox]
      if {[$rect xMin] < [$notch xMax] && [$rect xMax] > [$notch xMin] && [$rect yMin] < [$notch yMax] && [$rect yMax] > [$notch yMin]} {
        incr inside
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        set rect [$bpin getBBox]
        if {[$rect xMin] < [$notch xMax] && [$rect xMax] > [$notch xMin] && [$rect yMin] < [$notch yMax] && [$rect yMax] > [$notch yMin]} {
          incr inside
        }
      }
    }
    result [expr {$inside == 0}] "keep-outs: $inside instances or pins in the southeast quarter"
  }
}

# Pin sides
proc side_of {bpin} {
  global die
  set rect [$bpin getBBox]
  if {[$rect xMin] <= [$die xMin]} { return west }
  if {[$rect xMax] >= [$die xMax]} { return east }
  if {[$rect yMin] <= [$die yMin]} { return south }
  if {[$rect yMax] >= [$die yMax]} { return north }
  return inside
}

proc check_side {patterns side {low 0.0} {high 1.0}} {
  global block die
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set match 1 }
    }
    if {!$match} { continue }
    incr count
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      lappend wrong [$bterm getName]
      continue
    }
    set bpin [lindex $bpins 0]
    set rect [$bpin getBBox]
    if {$side in {west east}} {
      set where [expr {([$rect yMin] + [$rect yMax]) / 2.0 / [$die dy]}]
    } else {
      set where [expr {([$rect xMin] + [$rect xMax]) / 2.0 / [$die dx]}]
    }
    if {[side_of $bpin] ne $side || $where < $low || $where > $high} {
      lappend wrong [$bterm getName]
    }
  }
  result [expr {$count && ![llength $wrong]}] [format "pins: %d of %s on the %s side between %.0f%% and %.0f%% %s" \
    $count $patterns $side [expr {100 * $low}] [expr {100 * $high}] [lrange $wrong 0 3]]
}

if {$level eq "deser_engine"} {
  check_side {in_*} west 0.0 0.45
  check_side {desc_* wc_*} east 0.5 1.0
  check_side {clk rst_n cfg_* stat_* bist_* scan_* test_mode} north 0.0 0.5
} else {
  set notch_top [expr {$notch eq "" ? 0.5 : [$notch yMax] / double([$die dy])}]
  check_side [list s_axis_* scan_en test_mode {scan_in\[?\]} {scan_out\[?\]} {scan_in\[[0-589]?\]} {scan_out\[[0-589]?\]}] west
  check_side [list {scan_in\[[67]?\]} {scan_out\[[67]?\]}] east $notch_top 0.7
  check_side {m_axi_*} east $notch_top 1.0
  check_side {reg_* tck tms tdi tdo trst_n} north
}

# Macro orientation: each macro's M4 pins lie along one long edge, and the
# 2 um beyond that edge must be core free of other macros, so the pins face logic
set facing {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "deser_engine"} { continue }
  set box [$inst getBBox]
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set rect [$iterm getBBox]
    set pin_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    break
  }
  if {$pin_x eq ""} {
    lappend facing "[$inst getName] (no signal pin)"
    continue
  }
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $halo}]
  }
  set clear [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
  foreach other $macros {
    if {$other eq $inst} { continue }
    set rect [$other getBBox]
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < [$box yMax] && [$rect yMax] > [$box yMin]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend facing "[$inst getName] ([$inst getOrient])"
  }
}
result [expr {[llength $macros] && ![llength $facing]}] "orientation: every SRAM's pin edge faces the logic [lrange $facing 0 3]"

# Engines at the top: four, with 2 and 3 mirrored about the x axis and at
# most 12 um between neighbours
if {$level eq "hessonite_deser"} {
  set engines {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "deser_engine"} {
      lappend engines $inst
    }
  }
  set orients {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines] {
    lappend orients [$inst getOrient]
  }
  result [expr {$orients eq {R0 R0 MX MX}}] "orientation: engines 0 to 3 are $orients (R0 R0 MX MX)"
  # Neighbours face each other across less than 20 um
  set gaps {}
  foreach inst $engines {
    foreach other $engines {
      if {[string compare [$inst getName] [$other getName]] >= 0} { continue }
      set a [$inst getBBox]
      set b [$other getBBox]
      set dx [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
      set dy [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
      if {$dx < 0 && $dy > 0 && [um $dy] < 20} { lappend gaps [um $dy] }
      if {$dy < 0 && $dx > 0 && [um $dx] < 20} { lappend gaps [um $dx] }
    }
  }
  result [expr {[llength $gaps] >= 3 && [tcl::mathfunc::max {*}$gaps] <= 12.0}] "channels: between neighbouring engines $gaps um (at most 12)"
}

# Routing layers: signal pins no higher than the top layer, supply pins on
# the top supply layer
set top_layer [limit "top_layer"]
set supply_layer [limit "top_supply_layer"]
if {$top_layer eq "" || $supply_layer eq ""} {
  result 0 "routing: signoff/$level.limits.toml gives no top_layer or top_supply_layer"
} else {
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set high {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_layers [$layer getName]
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  result [expr {![llength $high]}] "routing: no signal pin above $top_layer [lrange $high 0 3]"
  set top_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend top_wires [[$box getTechLayer] getName]
        }
      }
    }
  }
  set top_wires [lsort -unique $top_wires]
  set highest [lindex [lsort -command {apply {{a b} {expr {[[[ord::get_db_tech] findLayer $a] getRoutingLevel] - [[[ord::get_db_tech] findLayer $b] getRoutingLevel]}}}} $top_wires] end]
  if {$level eq "deser_engine"} {
    result [expr {$highest eq $supply_layer && [lsort -unique $supply_layers] eq $supply_layer}] \
      "routing: grid layers $top_wires, supply pins on [lsort -unique $supply_layers] (want $supply_layer)"
  } else {
    result [expr {$highest eq $supply_layer}] "routing: grid layers $top_wires, the highest $highest (want $supply_layer)"
  }
  set layer_range [$block getMaxRoutingLayer]
  result [expr {$layer_range == $top_level}] "routing: the flow routes signals up to level $layer_range ($top_layer is $top_level)"
}

# Scan: every flop but the synchronizers' first stages, the flops on tck and
# the asynchronous reset flops is a scan flop with SE on scan_en
set scan_net [[$block findBTerm scan_en] getNet]
set test_clock [expr {[$block findBTerm tck] eq "NULL" ? "NULL" : [[$block findBTerm tck] getNet]}]

# Whether a net is driven from another through buffers alone. The answer
# is kept for each net, since thousands of pins share a few nets.
proc driven_from {net source} {
  global traced
  set key "$net $source"
  if {![info exists traced($key)]} {
    set traced($key) [trace_back $net $source]
  }
  return $traced($key)
}

proc trace_back {net source} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $source} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set plain {}
set scan 0
set enabled 0
set stitched 0
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDF* $name]} {
    incr scan
    if {[driven_from [[$inst findITerm SE] getNet] $scan_net]} {
      incr enabled
    }
    set input [[$inst findITerm SI] getNet]
    if {$input ne "NULL" && ![driven_from $input [[$inst findITerm QN] getNet]]} {
      incr stitched
    }
  } elseif {[regexp {^DFF[HL]QN} $name] && ![string match *stage1* [$inst getName]] && !($test_clock ne "NULL" && [driven_from [[$inst findITerm CLK] getNet] $test_clock])} {
    lappend plain [$inst getName]
  }
}
result [expr {$scan > 0 && ![llength $plain]}] "scan: $scan scan flops, [llength $plain] plain flops that should scan [lrange $plain 0 3]"
result [expr {$scan > 0 && $enabled == $scan}] "scan: $enabled of $scan scan enables driven from scan_en"
if {$stitched == 0} {
  puts "check: note no chain is stitched yet, so chain lengths and domains are not judged"
} else {
  # Chains: each traced from its scan_in port through SI and QN, across
  # buffers and inverters, to the scan_out port of the same number
  proc clock_root {net} {
    global roots
    if {[info exists roots($net)]} {
      return $roots($net)
    }
    set root ""
    set start $net
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        set root [[lindex $ports 0] getName]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} { break }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    set roots($start) $root
    return $root
  }

  # The scan pins that a net reaches through buffers and inverters
  proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} { continue }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend sinks [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [$master getName]] && $pin eq "SI"} {
          lappend sinks [list flop $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          lappend sinks [list block $iterm]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    return $sinks
  }

  set chain_limit 1000
  set traced_flops [dict create]
  set broken {}
  set long {}
  set mixed {}
  set domain_counts [dict create]
  set chains 0
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} { continue }
    incr chains
    set net [$bterm getNet]
    set length 0
    set domains {}
    set end ""
    set through 0
    while {1} {
      set found [scan_sinks $net]
      set sinks [lsearch -all -inline -not -index 0 $found port]
      set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $found port] scan_out*]
      if {[llength $sinks] + [llength $ports] != 1} {
        set end "[llength $sinks] scan inputs and [llength $ports] scan outputs after $length flops"
        break
      }
      if {[llength $ports]} {
        set end [lindex $ports 0 1]
        break
      }
      lassign [lindex $sinks 0] kind item
      if {$kind eq "block"} {
        # Chains through an engine are judged in the engine's own run. Engine
        # e holds chains 20e to 20e + 19.
        set expected [list u_engine[expr {$number / 20}] "scan_in\[[expr {$number % 20}]\]"]
        if {[list [[$item getInst] getName] [[$item getMTerm] getName]] ne $expected} {
          set end "[[$item getInst] getName]/[[$item getMTerm] getName] instead of [join $expected /]"
          break
        }
        set inner [string map {scan_in scan_out} [[$item getMTerm] getName]]
        set net [[[$item getInst] findITerm $inner] getNet]
        lappend domains "[[$item getInst] getName]"
        set through 1
        continue
      }
      if {[dict exists $traced_flops $item]} {
        set end "a flop met twice ([$item getName])"
        break
      }
      dict set traced_flops $item $number
      incr length
      lappend domains [clock_root [[$item findITerm CLK] getNet]]
      set net [[$item findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$number\]"} {
      lappend broken "scan_in\[$number\] ends at $end"
    }
    if {$length > $chain_limit} {
      lappend long "$number ($length)"
    }
    set domains [lsort -unique $domains]
    set wanted [expr {$through ? "u_engine[expr {$number / 20}]" : $level eq "hessonite_deser" && $number == 91 ? "reg_clk" : "clk"}]
    if {$domains ne [list $wanted]} {
      lappend mixed "$number ($domains, not $wanted)"
    } else {
      dict incr domain_counts [lindex $domains 0]
    }
    if {!$through} {
      lappend lengths $length
    }
  }
  set off_chain [expr {$scan - [dict size $traced_flops]}]
  if {![llength $lengths]} {
    set lengths 0
  }
  result [expr {$chains > 0 && ![llength $broken]}] "scan: $chains chains each run from scan_in to the scan_out of the same number [lrange $broken 0 2]"
  result [expr {[tcl::mathfunc::max {*}$lengths] > 0 && ![llength $long]}] [format "scan: %d chains stitched at this level hold %d to %d flops (at most %d) %s" \
    [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $chain_limit [lrange $long 0 3]]
  result [expr {$chains > 0 && ![llength $mixed]}] "scan: every chain stays in its own clock domain or engine ([join [lmap {domain count} $domain_counts {list $count $domain}] ", "]) [lrange $mixed 0 3]"
  result [expr {$off_chain == 0}] "scan: [dict size $traced_flops] of $scan scan flops on a chain"
}

puts "check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
