# Top clock tree
# Expects THREADS and ENGINE_INSERTION, the file that gives the engine's
# register clock latency at SS.

set level hessonite_deser
set input 5_place
set ::env(CORNERS) "SS FF"
source flow/common/open.tcl

# Keep to the thread count that make passes, over open.tcl's own
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/hessonite_deser/clock_util.tcl

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Read the engine's insertion delay. This stage compares late latencies on
# both sides of the engine pins, since both levels take the same derate.
set engine_insertion ""
set channel [open $::env(ENGINE_INSERTION)]
while {[gets $channel line] >= 0} {
  regexp {^late ([0-9.]+)$} $line -> engine_insertion
}
close $channel
if {$engine_insertion eq ""} {
  error "cts: no late insertion delay in $::env(ENGINE_INSERTION)"
}
puts "cts: engine insertion $engine_insertion ps (late, SS)"

# Take the macros' clock pins off the clock nets. The tree builder would
# balance the top's registers up to the engines' internal latency, and put
# the SRAMs on a macro tree of their own.
set sram_pins {}
set engine_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set clock_pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName] has no clock net"
    }
    if {[$master getName] eq "deser_engine"} {
      lappend engine_pins $iterm
    } else {
      lappend sram_pins [list $iterm [$net getName]]
    }
    $iterm disconnect
    incr clock_pins
  }
  if {$clock_pins == 0} {
    error "cts: no clock pin found on [$inst getName]"
  }
}
puts "cts: took [llength $sram_pins] SRAM and [llength $engine_pins] engine clock pins off the tree"

# Group the ungated core registers in 75 um tiles behind a buffer each.
# The tree builder then gives each tile a subtree, as it does each clock
# gate, rather than one tree over the whole L, whose far corner it reached
# about 130 ps after the mean.
proc tile_registers {clock_net tile_um prefix} {
  global block db dbu
  set tile [expr {round($tile_um * $dbu)}]
  set tiles {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    lassign [$inst getLocation] x y
    dict lappend tiles "[expr {$x / $tile}]_[expr {$y / $tile}]" $iterm
  }
  set tile_master [$db findMaster BUFx8_ASAP7_75t_L]
  dict for {key iterms} $tiles {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set net [new_clock_net ${prefix}_tile_$key]
    set count [llength $iterms]
    place_buffer $tile_master ${prefix}_tile_buffer_$key [expr {$x / $count}] [expr {$y / $count}] $clock_net $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return [dict size $tiles]
}
set clock_net [$block findNet clk]
puts "cts: [tile_registers $clock_net 75 clk] tiles of ungated registers"

# Tile the registers behind each clock gate whose registers spread over
# more than 80 um. The tree builder splits a gate's region across and along
# in turn, so u_combiner.g_hold[0]'s 88 registers, in a column 4 um wide
# and 111 um tall, got leaves up to 117 um long, and 247 clock pins of such
# gates reached 186.5 ps of slew at TT on r35's route, against 60 ps.
# Tiling every gate over 40 um in 30 um tiles (194 tiles behind 34 gates)
# spread the ingress queues' clock over 120 to 145 ps at FF on the global
# route, against about 36 ps in r35, and took 3,709 hold pads (r36c).
set gated_tiles 0
set gated_nets 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} { continue }
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { continue }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span <= 80 * $dbu} { continue }
  regsub -all {[^A-Za-z0-9_]} [$inst getName] _ prefix
  incr gated_tiles [tile_registers $gated_net 60 $prefix]
  incr gated_nets
}
puts "cts: $gated_tiles tiles of gated registers behind $gated_nets clock gates"

# The register port's clock has about a hundred registers, spread along the
# die's edge: the tree builder gave them eight leaves of up to 116 um, and
# 292 of its clock pins reached 300.5 ps of slew at TT on r34c's route,
# against 60 ps. Its registers take 30 um tiles, behind the buffers that
# placement put on the port's wire.
set port_clock_net [$block findNet reg_clk]
while {1} {
  set loads {}
  foreach iterm [$port_clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} { break }
  set port_clock_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
puts "cts: [tile_registers $port_clock_net 30 reg_clk] tiles of register port registers on [$port_clock_net getName]"

# Build the tree from LVT buffers, with a strong root
repair_clock_inverters
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Keep the tree's buffers off the engines and SRAMs, and its leaf nets
# within 40 um: the global route lays a leaf net like a signal, on M2 and
# M3 where these are free, and in r31's first tree an 80 um leaf net in
# the ingress band read 20.7 ps on the estimate and 147.9 ps routed.
# The tile buffers' inputs are the tree's sinks, and the tree builder
# delays each to the latency of the deepest tile below it: 20 delay buffers
# in series took the core clock's registers to 1.1 to 1.6 ns (r39). The
# balancing below does that work, so the builder ignores the sinks' own
# insertion delay.
# The builder's own blockage avoidance moved each buffer that fell on a
# blockage to the blockage's edge in x but to y = 146.8 um, channel 0-1,
# in y: 52 buffers, the core clock's root among them, stood in the column
# at (240, 147) and the combiner's write-gate trees ran there and back, so
# the core clock's registers arrived 464 to 1,383 ps after the edge (r40,
# the top's placed database of r39). Without it they arrive 464 to 723 ps
# after, and the legalization below moves the buffers off the blockages.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffers -no_insertion_delay \
  -sink_clustering_enable -sink_clustering_max_diameter 40 -repair_clock_nets -no_obstruction_aware

# Hang each SRAM behind a buffer of its own, fed from the net that feeds
# the nearest leaf buffer of its clock and reached through buffers alone.
# The balancing below can then delay it like any other leaf.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set feed [[[$driver getInst] findITerm A] getNet]
      lappend leaves [list $feed [tree_source $net] {*}[[$driver getInst] getLocation]]
      break
    }
  }
}

set sram_master [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $sram_pins {
  lassign $entry iterm old_net
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net source leaf_x leaf_y
    if {$source ne $old_net} { continue }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $old_net's tree for [[$iterm getInst] getName]"
  }
  set net [new_clock_net clk_sram_$index]
  place_buffer $sram_master clk_sram_buffer_$index $x $y $best $net
  $iterm connect $net
  puts [format "cts: %s %s behind clk_sram_buffer_%d on %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $index [$best getName]]
  incr index
}

# Drive the engines from a branch of their own at the clock port. It runs
# down the channel between engines 2 and 3, then along the channel beside
# each engine's clock pin, with a repeater every 110 um.
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set west [[$block findInst u_engine2] getBBox]
set east [[$block findInst u_engine3] getBBox]
set trunk_x [expr {([$west xMax] + [$east xMin]) / 2}]
set trunk_y [expr {$port_y - 5 * $dbu}]
set half_channel [expr {6 * $dbu}]
set spacing [expr {110 * $dbu}]
set repeater [$db findMaster BUFx12f_ASAP7_75t_L]
set engine_root [new_clock_net clk_engine]
place_buffer [$db findMaster BUFx16f_ASAP7_75t_L] clk_engine_root $trunk_x $trunk_y $clock_net $engine_root

foreach iterm $engine_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [pin_location $iterm] pin_x pin_y
  set lane_y [expr {$pin_y >= [$box yMax] ? $pin_y + $half_channel : $pin_y - $half_channel}]
  set points [list [list $trunk_x $trunk_y] [list $trunk_x $lane_y] [list $pin_x $lane_y]]

  # Drop a repeater each spacing along the path
  set net $engine_root
  set count 0
  set carried 0
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {$i + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$spacing - $carried}]
    while {$position <= $length} {
      set fraction [expr {double($position) / $length}]
      set next [new_clock_net clk_${name}_$count]
      place_buffer $repeater clk_${name}_repeater_$count [expr {$x0 + ($x1 - $x0) * $fraction}] \
        [expr {$y0 + ($y1 - $y0) * $fraction}] $net $next
      set net $next
      incr count
      set position [expr {$position + $spacing}]
    }
    set carried [expr {$length - ($position - $spacing)}]
  }
  set next [new_clock_net clk_${name}_$count]
  place_buffer $repeater clk_${name}_repeater_$count $pin_x $lane_y $net $next
  $iterm connect $next
  puts "cts: $name clock pin behind [expr {$count + 1}] repeaters"
}

# Legalize the tree's buffers. At the top, a branch point can fall over an
# engine or the notch, and the nearest row may be up to 100 um away.
set displacement {150 150}
detailed_placement -max_displacement $displacement
set detours [clock_detours $build/detour {detailed_placement -max_displacement $displacement} cts]
puts "cts: $detours clock detour buffers"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set groups [report_latencies cts_tree]

# Balance the top's registers and SRAMs at the latest of them, or later
# where the engines need it: their pins must reach the top's mean less the
# engine's insertion, and the farthest engine cannot come earlier than its
# branch allows (10 ps spare for whole delay cells at the engine pins).
# reg_clk and tck are balanced at their latest registers. Each pass is
# legalized before the next is measured.
lassign [summary [dict get $groups top]] low mean top_latest
set engine_latest [lindex [summary [dict get $groups engine]] 2]
set target [expr {max($top_latest, $engine_latest + $engine_insertion + 10)}]
puts [format "cts: balancing clk at %.1f ps (top latest %.1f, engine pins latest %.1f)" $target $top_latest $engine_latest]

# The step is a BUFx2 between two others at SS, about 22 ps
set step 22.0
set legalize {
  detailed_placement -max_displacement $displacement
  estimate_parasitics -placement
}
balance_tree $target 5 $step $legalize cts
set groups [report_latencies balanced]

# Delay each engine's pin to the top's mean less the engine's insertion
align_engines 3 $step $legalize cts
puts "cts: $delay_cells delay cells in all"

# Port budgets follow the tree: read the constraints again with the tree
# built, so that each budget counts from the registers' mean arrival
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage 6_cts_tree
report_clock_skew -digits 1 > $build/reports/6_cts.skew.rpt
report_clock_latency -digits 1 >> $build/reports/6_cts.skew.rpt

# Repair setup at both corners
puts "cts: repairing setup"
repair_timing -setup -verbose -repair_tns 100 -max_iterations 1500

# Repair hold with 10 ps to spare for the difference between this estimate
# and the block's flat timing. The ingress inputs need about 110 ps each at
# SS, because they count from the mean arrival early while their registers
# clock late, 5% each way of a 745 ps insertion. BUFx2 alone took more than
# a tenth of the cells, so the repair takes RVT buffers and frees the HB
# delay cells, which the platform bars with the other fractional drives.
puts "cts: repairing hold"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -verbose -max_buffer_percent 10 -libraries [get_libs *INVBUF_RVT*]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 6_cts
report_latencies 6_cts
report_clock_skew -digits 1 >> $build/reports/6_cts.skew.rpt

global_connect
write_db $build/6_cts.odb
puts "cts: wrote $build/6_cts.odb"
