# Clock tree and repair at both corners
# Expects LEVEL. Reads the placement, or the stage that CTS_INPUT names.

set level $::env(LEVEL)
set input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "5_place"}]
set ::env(CORNERS) "SS FF"
source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5, where the tree is routed, rather than with the
# platform's 51 ohm per um
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock nets. The tree builder would put
# them on a macro tree of their own, clocked well ahead of the registers
# that read them; they go back on the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} { continue }
  set clock_pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName] has no clock net"
    }
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
    incr clock_pins
  }
  if {$clock_pins == 0} {
    error "cts: no clock pin found on [$inst getName]"
  }
}
puts "cts: took [llength $sram_pins] SRAM clock pins off the tree"

# Build the tree from LVT buffers, with a strong root. Clusters stay within
# 30 um: a clock gate's few registers can stand far apart, and one leaf of
# the beat buffer's context 50 spanned 60 um and reached 151.7 ps of clock
# slew at TT on the routed wires, against 60 ps (r40).
repair_clock_inverters
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -obstruction_aware

# Hang each SRAM on the leaf net of the nearest clock buffer whose net
# drives registers, and that the SRAM's own clock net feeds through buffers
# alone, so that no SRAM lands behind a clock gate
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
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} { continue }
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops} {
    lappend leaves [list $net [tree_source $net] {*}[[$driver getInst] getLocation]]
  }
}
puts "cts: [llength $leaves] leaf nets drive registers"

set sram_leaves [dict create]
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
  $iterm connect $best
  dict set sram_leaves [$best getName] $best
  puts [format "cts: %s %s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# An SRAM's clock pin loads its leaf like several registers: the engine's
# leaves that took two SRAM pins on a BUFx8 reached 71 to 75 ps of clock
# slew at TT, against 60 ps, on the routed wires (r34b). Their drivers take
# the tree's strongest buffer.
set strong [$db findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
dict for {name net} $sram_leaves {
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] in {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}} {
    if {![$driver swapMaster $strong]} {
      error "cts: cannot resize [$driver getName] to BUFx16f"
    }
    incr upsized
  }
}
puts "cts: [dict size $sram_leaves] leaf nets took SRAM clock pins, $upsized drivers resized to BUFx16f"

# Legalize the tree's buffers. At the top, a branch point can fall over an
# engine or the notch, and the nearest row may be up to 100 um away.
set displacement {150 150}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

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

# Repair setup, then hold at both corners with 10 ps to spare for the
# difference between this estimate and the block's flat timing at the top
puts "cts: repairing setup"
repair_timing -setup -verbose -repair_tns 100 -max_iterations 1500
puts "cts: repairing hold"
repair_timing -hold -hold_margin 10 -verbose -max_buffer_percent 10
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 6_cts
report_clock_skew -digits 1 >> $build/reports/6_cts.skew.rpt

global_connect
write_db $build/6_cts.odb
puts "cts: wrote $build/6_cts.odb"
