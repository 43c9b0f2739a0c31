# Top floorplan

set level hessonite_deser
set input 1_synth
source flow/common/open.tcl
source flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sum the top's own cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

# Engine outline from its abstract
set engine_width [master_width deser_engine]
set engine_height [master_height deser_engine]
puts [format "floorplan: %.0f um2 of top cells, engine %.3f x %.3f um" $cell_area $engine_width $engine_height]

# Widths of the strips between and beside the engines
set margin 2.16
set strip 25.0
set channel 12.0
# The column carries engine 0's 327 east-edge nets and the lower part of
# engine 1's up to the band. At 14 um its tiles overflowed by 2,543 units
# after ten extra global-route passes (r37 trial).
set column 22.0
set halo 2.0
set store_width [master_width fakeram_256x128]
set store_gap 12.0
set east [expr {2 * $store_width + $store_gap + 2 * $halo}]

# Size the bounding rectangle: the west arm holds the strip and three
# engines, the north arm engine 3 and the descriptor store beside it
set site 0.054
set row 0.270
set core_width [expr {ceil(($strip + 2 * $engine_width + $channel + $east) / $site) * $site}]
set core_height [expr {ceil((3 * $engine_height + 2 * $channel) / (2 * $row)) * 2 * $row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# The southeast quarter goes to the packet-crypto block: east of the column
# beside engines 0 and 1, and below half the height on the row grid
set notch_left [expr {$margin + $strip + $engine_width + $column}]
set notch_top [expr {$margin + round($core_height / 2 / $row) * $row}]
puts [format "floorplan: die %.3f x %.3f um, notch from x %.3f and up to y %.3f" $die_width $die_height $notch_left $notch_top]

# Record the sizing and the routing layers with the design
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

# Keep the notch free of cells, rows and wires of every layer. It ends
# 0.1 um below the first full row, since that row's lower rail and its via
# stacks reach 17 nm below the row's edge (r35's top abstract was refused
# for them).
set notch [list [expr {round($notch_left * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round(($notch_top - 0.1) * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $notch 3]} { continue }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {([lindex $notch 0] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Engines 0, 1 and 2 up the west arm beside the strip, engine 3 beside
# engine 2; 2 and 3 mirrored about the x axis so that every engine's wc_
# and desc_ ports face the band above the notch
# Rounding each position down to the M4 track grid keeps every channel at
# 12 um or a little under.
# Engines stand on the 48 nm grid of the M4 and M5 tracks in both
# directions, and on the sites, so that their pins, which lie on the
# engine's own tracks, lie on the top's too. Off the grid, the router found
# no access point on the engines' M5 pins.
#
# The channel between engines 0 and 1 carries little beyond engine 0's
# control and chains, so it is narrowed to 6 um and engines 1 to 3 stand
# 6 um further south. The margin above engines 2 and 3 grows to 8.5 um by
# as much, and carries engine 3's ingress from the strip's north end into
# the north end of the channel between engines 2 and 3.
set engines [instances_of deser_engine]
set pitch [expr {$engine_height + $channel}]
set narrow_channel 6.0
set track 0.048
set engine_grid 0.432
set left [expr {ceil(($margin + $strip) / $engine_grid) * $engine_grid}]
set row1 [expr {floor(($margin + $engine_height + $narrow_channel) / $track) * $track}]
set row2 [expr {floor(($row1 + $pitch) / $track) * $track}]
set column2 [expr {floor(($left + $engine_width + $channel) / $engine_grid) * $engine_grid}]
place_at [lindex $engines 0] $left $margin R0 $engine_grid
place_at [lindex $engines 1] $left $row1 R0 $engine_grid
place_at [lindex $engines 2] $left $row2 MX $engine_grid
place_at [lindex $engines 3] $column2 $row2 MX $engine_grid

# Mirrored about the x axis, an engine's pin at height c stands at
# y + H - c, so on the 48 nm grid its M4 pins lie on the top's tracks
# (12 nm above each multiple of 48 nm, as in the engine) only when the
# engine's height is a whole number of tracks. At 140.940 um it is not: every
# M4 pin of engines 2 and 3 stood 12 nm below a track, and the router found
# no access point for u_engine2/desc_req_ack beside the channel's supply
# stubs (DRT-0073, r40). The mirrored engines move down to the next position
# that puts their pins on the tracks, which keeps channel 1-2 under 12 um.
set height_nm [expr {round($engine_height * 1000)}]
set mirror_shift [expr {(24 - $height_nm) % 48}]
if {$mirror_shift > 0} {
  set mirror_shift [expr {$mirror_shift - 48}]
}
foreach inst [lrange $engines 2 3] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + round($mirror_shift * $dbu / 1000.0)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s moved %d nm in y to put its M4 pins on the tracks" [$inst getName] $mirror_shift]
}
set band_top [expr {[[[lindex $engines 3] getBBox] yMin] / double($dbu)}]

# Descriptor store in the east margin beside engine 3, its two macros
# facing each other across their read and write logic
set store [instances_of fakeram_256x128]
set store_left [expr {[[[lindex $engines 3] getBBox] xMax] / double($dbu) + $halo}]
place_at [lindex $store 0] $store_left $band_top MY
place_at [lindex $store 1] [expr {$store_left + $store_width + $store_gap}] $band_top R0

# Write-combining lanes on the first bump row above the notch, each lane
# pair centred between a VDD and a VSS bump and facing each other across
# its write and read multiplexers. The notch has no bumps, so lanes along
# its edge drew their current from bumps 50 um away on one side. The first
# bump east of the notch's edge is left clear for the buses that meet at
# the inner corner.
# The gap inside a pair leaves a row of 6 um between the halos, wide enough
# for a supply strap pair.
set lanes [instances_of fakeregfile_64x64]
set lane_width [master_width fakeregfile_64x64]
set lane_height [master_height fakeregfile_64x64]
set lane_gap 10.0
set bump_pitch 50.0
set bump_row [expr {25.0 + $bump_pitch * ceil(($notch_top - 25.0) / $bump_pitch)}]
set first_centre [expr {$bump_pitch * ceil(($notch_left - 25.0) / $bump_pitch) + $bump_pitch}]
set y [expr {$bump_row - $lane_height / 2}]
set centre $first_centre
foreach {even odd} $lanes {
  set x [expr {$centre - $lane_width - $lane_gap / 2}]
  place_at $even $x $y MY
  place_at $odd [expr {$x + $lane_width + $lane_gap}] $y R0
  set centre [expr {$centre + $bump_pitch}]
}
puts [format "floorplan: lanes on the bump row at y %.1f um, pairs centred from x %.1f um" $bump_row $first_centre]

# Check that the top's own logic fits in what the engines and macros leave
set free [expr {$core_width * $core_height - ($die_width - $notch_left) * ($notch_top - $margin)}]
foreach inst [concat $engines $store $lanes] {
  set box [$inst getBBox]
  set free [expr {$free - ([$box getDX] / double($dbu) + 2 * $halo) * ([$box getDY] / double($dbu) + 2 * $halo)}]
}
puts [format "floorplan: the top's cells fill %.0f%% of the %.0f um2 left to them" [expr {100 * $cell_area / $free}] $free]
if {$cell_area > 0.6 * $free} {
  error "floorplan: the top's cells need more room than the strips, channels and band give"
}

# Keep cells 2 um clear of every macro, rows included
foreach inst [concat $engines $store $lanes] {
  block_placement_around $inst $halo
}

# Keep cells out of the channel between engines 2 and 3, whose mouth at
# the column is the only way in for the wires to engine 2's east pins and
# engine 3's west pins (about 530 of its 770 vertical tracks). Its rows are
# cut, so that no tap or end cap stands in it. The channel between engines
# 1 and 2 carries the strip's wires to the column and the band (about 650
# of its 680 horizontal tracks). There global placement is kept out by a
# soft blockage, and the rows stay, because the clock tree's buffers and
# the repair's fall there and found legal sites only up to 147 um away.
proc keep_channel_free {x0 y0 x1 y1 {kind hard}} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$kind eq "soft"} {
    $blockage setSoft
    return
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} { continue }
    if {[$box xMin] >= $x1 || [$box xMax] <= $x0} { continue }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set west_sites [expr {($x0 - $x) / $spacing}]
    set east_x [expr {$x + (($x1 - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {([$box xMax] - $east_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
set engine0_box [[lindex $engines 0] getBBox]
set engine1_box [[lindex $engines 1] getBBox]
set engine2_box [[lindex $engines 2] getBBox]
set engine3_box [[lindex $engines 3] getBBox]
keep_channel_free [$engine2_box xMax] [$engine3_box yMin] [$engine3_box xMin] [$engine3_box yMax]
keep_channel_free [$engine2_box xMin] [$engine1_box yMax] [$engine2_box xMax] [$engine2_box yMin] soft

# Cut the rows in the junction as well, where the band meets the channels
# between engines 1 and 2 and between 2 and 3. The channel between engines
# 0 and 1 and the column beside them get soft blockages, as the channel
# between 1 and 2 does.
keep_channel_free [$engine1_box xMax] [$engine1_box yMax] [$engine3_box xMin] [$engine3_box yMin]
keep_channel_free [$engine1_box xMin] [$engine0_box yMax] [$engine1_box xMax] [$engine1_box yMin] soft
keep_channel_free [$engine0_box xMax] [$engine0_box yMin] [lindex $notch 0] [lindex $notch 3] soft

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 6.0

# Pins: ingress and scan on the west edge, the write master on the east edge
# above the notch, the register port and TAP on the north edge above the
# register block, and the core clock and reset at the middle of the north edge
#
# Each engine's chains come in where their wires meet the engine: its scan
# pins stand on its north edge (R0) or south edge (MX), so engine 0's
# chains (0 to 19) face the channel between engines 0 and 1, engines 1 and
# 2 (20 to 59) the channel between them, and engine 3 (60 to 79) the band.
# The top's own chains, scan_en and test_mode stay at the west edge's north
# end. From there engine 0's scan_in wires missed the functional budget by
# 75.8 ps (r25).
proc chain_ports {first last} {
  set names {}
  foreach kind {scan_in scan_out} {
    for {set chain $first} {$chain <= $last} {incr chain} {
      lappend names "$kind\[$chain\]"
    }
  }
  return $names
}
set engine0_scan [chain_ports 0 19]
set engine12_scan [chain_ports 20 59]
set engine3_scan [chain_ports 60 79]
set engine_scan [concat $engine0_scan $engine12_scan $engine3_scan]
set west_scan [lmap name [port_names {scan_en test_mode scan_in* scan_out*}] {
  expr {$name in $engine_scan ? [continue] : $name}
}]
# s_axis_engine_ready goes last, beside tready at the north end of the
# ingress pins, nearest the core reset that forces both low. At the south
# end they stood 690 um from rst_n (r26).
set ingress [concat [port_names {s_axis_t*}] [port_names {s_axis_engine_ready*}]]
set master [port_names {m_axi_*}]
# reg_rst_n forces reg_ack low through one gate: the two pins stand side by
# side, so that the gate can stand at them. 300 um apart, the port-to-port
# path missed its budget by 342.3 ps (r25).
set register [concat {reg_rst_n reg_ack} [lmap name [port_names {reg_* tck tms tdi tdo trst_n}] {
  expr {$name in {reg_rst_n reg_ack} ? [continue] : $name}
}]]
set core [port_names {clk rst_n}]

# The channel mouths on the west edge, 10 um either side of each centre
set engine0_top [expr {[[[lindex $engines 0] getBBox] yMax] / double($dbu)}]
set engine1_bottom [expr {[[[lindex $engines 1] getBBox] yMin] / double($dbu)}]
set engine1_top [expr {[[[lindex $engines 1] getBBox] yMax] / double($dbu)}]
set engine2_bottom [expr {[[[lindex $engines 2] getBBox] yMin] / double($dbu)}]
set mouth01 [expr {($engine0_top + $engine1_bottom) / 2}]
set mouth12 [expr {($engine1_top + $engine2_bottom) / 2}]
set ingress_top [expr {$die_height * 0.82}]
set span0 [list [expr {$mouth01 - 10.0}] [expr {$mouth01 + 10.0}]]
set span12 [list [expr {$mouth12 - 15.0}] [expr {$mouth12 + 15.0}]]

# The ingress pins fill the rest of the west edge up to 82% of its height,
# in three runs sized to their lengths
set runs [list [list 4.0 [lindex $span0 0]] [list [lindex $span0 1] [lindex $span12 0]] \
  [list [lindex $span12 1] $ingress_top]]
set total 0.0
foreach run $runs {
  set total [expr {$total + [lindex $run 1] - [lindex $run 0]}]
}

# s_axis_tvalid enables the skid registers' clock gates of all four
# engines, which spread along the whole strip. At the north end it missed
# their enable check by 103.3 ps (r27): it moves to the middle of engine 1.
set engine1_middle [expr {($engine1_bottom + $engine1_top) / 2}]
set before 0.0
foreach run $runs {
  lassign $run from to
  set before [expr {$before + max(0.0, min($to, $engine1_middle) - $from)}]
}
set ingress [lmap name $ingress { expr {$name eq "s_axis_tvalid" ? [continue] : $name} }]
set ingress [linsert $ingress [expr {int(round(([llength $ingress] + 1) * $before / $total))}] s_axis_tvalid]

set first 0
set count [llength $ingress]
foreach run $runs index {0 1 2} {
  lassign $run from to
  if {$index == 2} {
    set last [expr {$count - 1}]
  } else {
    set last [expr {$first + int(round($count * ($to - $from) / $total)) - 1}]
  }
  place_side [lrange $ingress $first $last] west $from $to
  set first [expr {$last + 1}]
}
place_side $engine0_scan west {*}$span0
place_side $engine12_scan west {*}$span12
place_side $west_scan west [expr {$die_height * 0.84}] [expr {$die_height - 4.0}]

# Engine 3's chains enter from the east edge in the strip between the
# lanes and the engine, and run west along it to the scan pins that the
# engine turns to the band. Over the engine, on M7, they could not be
# buffered: the port drove 60 fF and missed its budget by 276.6 ps (r27).
set lane_top [expr {[[[lindex $lanes 0] getBBox] yMax] / double($dbu)}]
set scan_from [expr {$lane_top + $halo}]
set scan_to [expr {$band_top - $halo}]
place_side $engine3_scan east $scan_from $scan_to

# m_axi_wready enables the eight data clock gates beside the descriptor
# store, and from the north end of the master's pins it missed the gates'
# enable check by 138.2 ps (r27): it stands level with the gates' centre
set wready_y [expr {$band_top + 42.0}]
set master [lmap name $master { expr {$name eq "m_axi_wready" ? [continue] : $name} }]
set master_runs [list [list [expr {$notch_top + 4.0}] [expr {$scan_from - 1.0}]] \
  [list [expr {$scan_to + 1.0}] [expr {$wready_y - 1.0}]] \
  [list [expr {$wready_y + 1.0}] [expr {$die_height - 4.0}]]]
set total 0.0
foreach run $master_runs {
  set total [expr {$total + [lindex $run 1] - [lindex $run 0]}]
}
set first 0
set count [llength $master]
foreach run $master_runs index {0 1 2} {
  lassign $run from to
  if {$index == 2} {
    set last [expr {$count - 1}]
  } else {
    set last [expr {$first + int(round($count * ($to - $from) / $total)) - 1}]
  }
  place_side [lrange $master $first $last] east $from $to
  set first [expr {$last + 1}]
}
place_side m_axi_wready east [expr {$wready_y - 0.5}] [expr {$wready_y + 0.5}]
place_side $register north 4.0 [expr {$strip + 90.0}]
place_side $core north [expr {$die_width * 0.5 - 4.0}] [expr {$die_width * 0.5 + 4.0}]

check_unplaced_pins

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
