# Scan chain stitching
# Expects LEVEL. Writes the chains' record, scan_chains.json, beside the
# database for the scan shift simulation.

set level $::env(LEVEL)
set input [expr {[info exists ::env(STITCH_INPUT)] ? $::env(STITCH_INPUT) : "5_place"}]
set output [expr {[info exists ::env(STITCH_OUTPUT)] ? $::env(STITCH_OUTPUT) : "5_stitch"}]
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set chain_limit 1000

# Number the chains of each domain as the specification does. At the top,
# chains 0 to 79 pass through the engines and are stitched inside them.
set engine_chains {}
if {$level eq "deser_engine"} {
  set domain_chains [dict create clk {}]
  for {set chain 0} {$chain < 20} {incr chain} {
    dict lappend domain_chains clk $chain
  }
} else {
  set domain_chains [dict create clk {} reg_clk {91}]
  for {set chain 80} {$chain <= 90} {incr chain} {
    dict lappend domain_chains clk $chain
  }
  for {set chain 0} {$chain < 80} {incr chain} {
    lappend engine_chains $chain
  }
}
set own_chains [lsort -integer [concat {*}[dict values $domain_chains]]]

# Find the scan flops
set scan_flops {}
set falling 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    lappend scan_flops $inst
    if {$edge eq "L"} {
      incr falling
    }
  }
}
puts "stitch: [llength $scan_flops] scan flops, $falling of them falling-edge (SDFL)"
if {![llength $scan_flops]} {
  error "stitch: no scan flops in $build/$input.odb"
}

# Sort the scan flops into domains by the clock that reaches them. The timer
# traces each clock through the clock gates, so a gated flop belongs to its
# root clock.
set domain_of [dict create]
foreach domain [dict keys $domain_chains] {
  if {![llength [get_clocks -quiet $domain]]} {
    error "stitch: clock $domain is not defined for $level"
  }
  foreach cell [all_registers -clock $domain -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $domain_of $inst]} {
      error "stitch: [$inst getName] is clocked by both [dict get $domain_of $inst] and $domain"
    }
    dict set domain_of $inst $domain
  }
}
set members [dict create]
set strays {}
foreach inst $scan_flops {
  if {[dict exists $domain_of $inst]} {
    dict lappend members [dict get $domain_of $inst] $inst
  } else {
    lappend strays [$inst getName]
  }
}
if {[llength $strays]} {
  error "stitch: [llength $strays] scan flops in no chain's domain, such as [lrange $strays 0 4]"
}
dict for {domain chains} $domain_chains {
  set count [expr {[dict exists $members $domain] ? [llength [dict get $members $domain]] : 0}]
  puts "stitch: domain $domain has $count scan flops for [llength $chains] chains"
  if {$count == 0} {
    error "stitch: domain $domain has chains but no scan flops"
  }
  if {$count > $chain_limit * [llength $chains]} {
    error "stitch: domain $domain has $count scan flops, more than [llength $chains] chains of $chain_limit hold"
  }
}

# Find a port, and where its pin lies
proc port_of {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: port $name is missing"
  }
  return $bterm
}

proc port_location {name} {
  global die
  set bpins [[port_of $name] getBPins]
  if {![llength $bpins]} {
    error "stitch: port $name has no pin"
  }
  set rect [[lindex $bpins 0] getBBox]
  set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
  set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return [list $x $y $side]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  global dbu
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# Check every port that a chain needs before anything changes
foreach chain [concat $engine_chains $own_chains] {
  port_location "scan_in\[$chain\]"
  port_location "scan_out\[$chain\]"
}

# Order each domain by location. The domain is cut into strips across the
# side that holds the scan pins, one strip per chain and with equal counts,
# in the order of the scan_in pins along that side. Each chain runs away
# from the pins in one half of its strip and back in the other, so that
# both of its ends lie near the pins. In each half it crosses bands of the
# strip alternately left and right.
proc serpentine {points descending} {
  if {![llength $points]} {
    return {}
  }
  set across [lmap point $points {lindex $point 1}]
  set along [lmap point $points {lindex $point 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across])}]
  set length [expr {max(1, [tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along])}]

  # Bands sqrt(3 w l / n) high balance the crossings against the steps along
  set band [expr {max(540.0, sqrt(3.0 * $width * $length / [llength $points]))}]
  set origin [expr {$descending ? [tcl::mathfunc::max {*}$along] : [tcl::mathfunc::min {*}$along]}]
  set banded [lmap point $points {
    list {*}$point [expr {int(abs([lindex $point 2] - $origin) / $band)}]
  }]
  set ordered {}
  set direction -increasing
  foreach index [lsort -integer -unique [lmap point $banded {lindex $point end}]] {
    set band_points [lsearch -all -inline -integer -index end $banded $index]
    set band_points [lsort -integer -index 4 $direction $band_points]
    set band_points [lsort -integer -index 3 $band_points]
    foreach point [lsort -integer -index 1 $direction $band_points] {
      lappend ordered [lindex $point 0]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

set chain_flops [dict create]
dict for {domain chains} $domain_chains {
  set flops [dict get $members $domain]
  set count [llength $flops]
  set chain_count [llength $chains]
  set side [lindex [port_location "scan_in\[[lindex $chains 0]\]"] 2]
  set across [expr {$side in {north south} ? 0 : 1}]
  set along [expr {1 - $across}]
  set descending [expr {$side in {north east}}]

  # Group the flops by clock leaf. Flops on one leaf net see the same clock
  # arrival, so a link inside a group needs no hold buffer, whereas links
  # across leaves met up to 80 ps of skew and took 7,248 buffers in r19.
  # Each flop takes its leaf's centre for the strip and serpentine order,
  # and its own place only to order the group.
  set leaf_sums [dict create]
  set leaf_centre [dict create]
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      error "stitch: [$inst getName] has no clock net"
    }
    lassign [location $inst] x y
    if {[dict exists $leaf_sums $leaf]} {
      lassign [dict get $leaf_sums $leaf] sx sy n
      dict set leaf_sums $leaf [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    } else {
      dict set leaf_sums $leaf [list $x $y 1]
    }
  }
  set leaf_number [dict create]
  dict for {leaf sums} $leaf_sums {
    lassign $sums sx sy n
    dict set leaf_centre $leaf [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
    dict set leaf_number $leaf [dict size $leaf_number]
  }
  puts "stitch: domain $domain has [dict size $leaf_sums] clock leaves"
  set points [lmap inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    set centre [dict get $leaf_centre $leaf]
    set where [location $inst]
    list $inst [lindex $centre $across] [lindex $centre $along] [dict get $leaf_number $leaf] [lindex $where $across]
  }]
  set points [lsort -integer -index 4 $points]
  set points [lsort -integer -index 3 $points]
  set points [lsort -integer -index 1 $points]
  set by_pin [lsort -integer -index 1 [lmap chain $chains {
    list $chain [lindex [port_location "scan_in\[$chain\]"] $across]
  }]]

  # Cut the strips; where the count does not divide, the first strips take
  # one flop more
  set start 0
  set index 0
  foreach entry $by_pin {
    set chain [lindex $entry 0]
    set size [expr {$count / $chain_count + ($index < $count % $chain_count ? 1 : 0)}]
    set strip [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size
    incr index
    set half [expr {($size + 1) / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $descending] \
      [serpentine [lrange $strip $half end] [expr {!$descending}]]]

    # Falling-edge flops go to the head of the chain, so that each takes its
    # bit half a cycle before the rising flop behind it. At the tail a
    # falling flop would copy its neighbour in the same cycle and lose a bit.
    set head {}
    set rest {}
    foreach inst $order {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend head $inst
      } else {
        lappend rest $inst
      }
    }
    dict set chain_flops $chain [concat $head $rest]
  }
}

# Follow a scan_out port back through buffers and inverters to the cell
# that drives it, and return the net that cell drives and the buffers
proc output_source {name} {
  set net [[port_of $name] getNet]
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [list $net $driver $cells]
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list NULL "" $cells]
}

# A hop longer than 15 um gets a buffer at its start and another every
# 60 um along an x-then-y route. The first buffer keeps the wire off the
# flop's functional net, and the repeaters hold the slew on the longest hops
# (a few hundred um at the top), so no general repair follows that could
# touch functional nets.
set hop_limit [expr {15.0 * $dbu}]
set repeater_spacing [expr {60.0 * $dbu}]
set hop_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set hop_buffers 0
proc hop {start net target chain} {
  global block hop_limit repeater_spacing hop_master hop_buffers
  lassign $start x0 y0
  lassign $target x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  if {$length <= $hop_limit} {
    return $net
  }
  for {set along 0.0} {$along < $length} {set along [expr {$along + $repeater_spacing}]} {
    if {$along <= abs($dx)} {
      set x [expr {round($x0 + ($dx < 0 ? -$along : $along))}]
      set y $y0
    } else {
      set x $x1
      set y [expr {round($y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx)))}]
    }
    incr hop_buffers
    set name scan_hop_${chain}_$hop_buffers
    set buffer [odb::dbInst_create $block $hop_master $name]
    set hop_net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hop_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $hop_net
  }
  return $net
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set removed_ties 0
set chain_report [dict create]
foreach chain $own_chains {
  set order [dict get $chain_flops $chain]
  set length [llength $order]
  if {$length == 0 || $length > $chain_limit} {
    error "stitch: chain $chain would hold $length flops"
  }
  set tail [lindex $order end]
  if {[string match *stage1* [$tail getName]]} {
    error "stitch: chain $chain would end on the synchronizer stage [$tail getName]"
  }

  # Drive the first SI from scan_in, which has no load yet
  set in_port [port_of "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      error "stitch: scan_in\[$chain\] already drives [[$iterm getInst] getName]"
    }
  }
  set previous $in_net

  # Chain the flops
  set from [lrange [port_location "scan_in\[$chain\]"] 0 1]
  foreach inst $order {
    set previous [hop $from $previous [location $inst] $chain]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "stitch: [$inst getName] has no net on QN"
    }
    set from [location $inst]
  }

  # Move scan_out, or the buffer in front of it, from its tie to the last
  # QN, and remove the tie once it drives nothing else
  lassign [output_source "scan_out\[$chain\]"] out_net driver out_cells
  if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is driven by [expr {$driver eq "" ? "nothing" : [$driver getName]}], not by a tie cell"
  }
  if {[llength $out_cells]} {
    set sink [[lindex $out_cells end] findITerm A]
    set target [location [lindex $out_cells end]]
  } else {
    set sink [port_of "scan_out\[$chain\]"]
    set target [port_location "scan_out\[$chain\]"]
  }
  $sink disconnect
  $sink connect [hop $from $previous $target $chain]
  set loads [llength [$out_net getBTerms]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $out_net
    incr removed_ties
  }

  dict set chain_report $chain [dict create domain [dict get $domain_of [lindex $order 0]] length $length \
    falling [llength [lsearch -all -glob [lmap inst $order {[$inst getMaster] getName}] SDFL*]] flops $order]
}
puts "stitch: stitched [llength $own_chains] chains with $hop_buffers buffers on long hops, removed $removed_ties tie cells from scan_out"

# Check that every scan flop is on exactly one chain
set stitched [dict create]
dict for {chain entry} $chain_report {
  foreach inst [dict get $entry flops] {
    if {[dict exists $stitched $inst]} {
      error "stitch: [$inst getName] is on chains [dict get $stitched $inst] and $chain"
    }
    dict set stitched $inst $chain
  }
}
set unstitched [lmap inst $scan_flops {
  expr {[dict exists $stitched $inst] ? [continue] : [$inst getName]}
}]
if {[llength $unstitched]} {
  error "stitch: [llength $unstitched] scan flops are left off the chains, such as [lrange $unstitched 0 4]"
}

# Legalize the hop buffers. One pushed off a macro can end up driving more
# than 100 um of wire, whose own delay then sets the slew, so it takes the
# strongest buffer, which holds that slew under the limit, and is placed again.
set displacement {100 100}
detailed_placement -max_displacement $displacement
set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set strong 0
foreach inst [$block getInsts] {
  if {![string match scan_hop_* [$inst getName]]} {
    continue
  }
  set box [[[$inst findITerm Y] getNet] getTermBBox]
  if {[$box dx] + [$box dy] > $repeater_spacing * 5 / 3} {
    $inst swapMaster $strong_master
    incr strong
  }
}
if {$strong} {
  puts "stitch: $strong hop buffers drive more than [expr {$repeater_spacing * 5 / 3 / $dbu}] um and take BUFx12f"
  detailed_placement -max_displacement $displacement
}
check_placement -verbose
estimate_parasitics -placement
report_stage $output

# The scan pins that a net reaches through buffers and inverters, each with
# the inversions on the way
proc scan_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend sinks [list flop $inst $inversions]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list block $iterm $inversions]
      } elseif {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        # The top's tree stage pads hold with HB delay cells too
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[string match INV* [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $sinks
}

proc only_sink {net what} {
  set sinks [scan_sinks $net]
  if {[llength $sinks] != 1} {
    set names [lmap sink $sinks {
      lassign $sink kind item
      expr {$kind eq "flop" ? [$item getName] : $kind eq "block" ? [[$item getInst] getName] : $item}
    }]
    error "stitch: $what reaches [llength $sinks] scan pins, not one: [lrange $names 0 3]"
  }
  return [lindex $sinks 0]
}

# Take the lengths of the chains through the engines from the engine's record
if {[llength $engine_chains]} {
  set record build/flow/deser_engine/scan_chains.json
  if {![file exists $record]} {
    error "stitch: $record is missing, so the chains through the engines are unknown"
  }
  set text [read [set channel [open $record]]]
  close $channel
  set engine_record [dict create]
  foreach {- chain length falling parity} [regexp -all -inline {"chain": (\d+), "domain": "clk", "scan_in": "[^"]*", "scan_out": "[^"]*", "length": (\d+), "falling": (\d+), "parity": (\d)} $text] {
    dict set engine_record $chain [list $length $falling $parity]
  }
  if {[dict size $engine_record] != 20} {
    error "stitch: $record describes [dict size $engine_record] chains, not 20"
  }
}

# Trace every chain in the final netlist and take its parity from the
# trace: each QN inverts, and so does any inverter on the way
foreach chain $engine_chains {
  set engine u_engine[expr {$chain / 20}]
  set inner [expr {$chain % 20}]
  lassign [only_sink [[port_of "scan_in\[$chain\]"] getNet] "scan_in\[$chain\]"] kind pin in_inversions
  if {$kind ne "block" || [[$pin getInst] getName] ne $engine || [[$pin getMTerm] getName] ne "scan_in\[$inner\]"} {
    error "stitch: scan_in\[$chain\] does not reach $engine/scan_in\[$inner\]"
  }
  set out_net [[[$pin getInst] findITerm "scan_out\[$inner\]"] getNet]
  lassign [only_sink $out_net "$engine/scan_out\[$inner\]"] kind port out_inversions
  if {$kind ne "port" || $port ne "scan_out\[$chain\]"} {
    error "stitch: $engine/scan_out\[$inner\] does not reach scan_out\[$chain\]"
  }
  lassign [dict get $engine_record $inner] length falling parity
  dict set chain_report $chain [dict create domain clk length $length falling $falling \
    parity [expr {($parity + $in_inversions + $out_inversions) % 2}] engine $engine engine_chain $inner]
}
foreach chain $own_chains {
  set net [[port_of "scan_in\[$chain\]"] getNet]
  set inversions 0
  foreach inst [dict get $chain_report $chain flops] {
    lassign [only_sink $net [$net getName]] kind next step
    if {$kind ne "flop" || $next ne $inst} {
      error "stitch: chain $chain reaches $kind [expr {$kind eq "flop" ? [$next getName] : $next}] where [$inst getName] should follow"
    }
    incr inversions [expr {$step + 1}]
    set net [[$inst findITerm QN] getNet]
  }
  lassign [only_sink $net [$net getName]] kind port step
  if {$kind ne "port" || $port ne "scan_out\[$chain\]"} {
    error "stitch: chain $chain ends at $kind $port, not at scan_out\[$chain\]"
  }
  dict set chain_report $chain parity [expr {($inversions + $step) % 2}]
}
puts "stitch: traced [dict size $chain_report] chains from scan_in to scan_out"

# Summary, with the distances between neighbours and to the pins
puts ""
puts [format "%-6s %-8s %7s %8s %7s %10s %8s %8s %8s" chain domain flops falling parity "wire (um)" "in (um)" "out (um)" "hop (um)"]
set total_wire 0.0
foreach chain [lsort -integer [dict keys $chain_report]] {
  set entry [dict get $chain_report $chain]
  if {[dict exists $entry engine]} {
    puts [format "%-6d %-8s %7d %8d %7d   through %s chain %d" $chain clk [dict get $entry length] \
      [dict get $entry falling] [dict get $entry parity] [dict get $entry engine] [dict get $entry engine_chain]]
    continue
  }
  set places [lmap inst [dict get $entry flops] {location $inst}]
  set wire 0.0
  set hop 0.0
  for {set index 1} {$index < [llength $places]} {incr index} {
    set step [distance [lindex $places [expr {$index - 1}]] [lindex $places $index]]
    set wire [expr {$wire + $step}]
    set hop [expr {max($hop, $step)}]
  }
  set total_wire [expr {$total_wire + $wire}]
  puts [format "%-6d %-8s %7d %8d %7d %10.0f %8.0f %8.0f %8.1f" $chain [dict get $entry domain] \
    [dict get $entry length] [dict get $entry falling] [dict get $entry parity] $wire \
    [distance [port_location "scan_in\[$chain\]"] [lindex $places 0]] \
    [distance [port_location "scan_out\[$chain\]"] [lindex $places end]] $hop]
}
set lengths [lmap chain $own_chains {dict get $chain_report $chain length}]
puts ""
puts [format "stitch: %d chains stitched here, %d to %d flops long, %d flops, %.0f um between neighbours" \
  [llength $own_chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  [dict size $stitched] $total_wire]

# Write the chains' record
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set lines {}
foreach chain [lsort -integer [dict keys $chain_report]] {
  set entry [dict get $chain_report $chain]
  set fields [format {"chain": %d, "domain": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "falling": %d, "parity": %d} \
    $chain [dict get $entry domain] $chain $chain [dict get $entry length] [dict get $entry falling] [dict get $entry parity]]
  if {[dict exists $entry engine]} {
    append fields [format {, "engine": "%s", "engine_chain": %d} [dict get $entry engine] [dict get $entry engine_chain]]
  } else {
    set flops [lmap inst [dict get $entry flops] {
      format {[%s, %s]} [json_string [$inst getName]] [json_string [[$inst getMaster] getName]]
    }]
    append fields ", \"flops\": \[[join $flops {, }]\]"
  }
  lappend lines "  \{$fields\}"
}
set file $build/scan_chains.json
set channel [open $file w]
puts $channel "\{\"level\": \"$level\", \"chains\": \["
puts $channel [join $lines ",\n"]
puts $channel "\]\}"
close $channel
puts "stitch: wrote $file"

# Put new cells on the supply nets
global_connect

write_db $build/$output.odb
puts "stitch: wrote $build/$output.odb"
