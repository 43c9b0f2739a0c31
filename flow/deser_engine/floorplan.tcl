# Engine floorplan

set level deser_engine
set input 1_synth
source flow/common/open.tcl
source flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

# Size the core for 54% at 1.4:1, on whole sites and an even number of rows
set utilization 0.54
set aspect 1.4
set site 0.054
set row 0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site) * $site}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row)) * 2 * $row}]

# The middle block of four 256x64 macros is 84 um tall and needs its halo
set block_height [expr {2 * [master_height fakeram_256x64] + 4.0}]
if {$core_height < $block_height} {
  error [format "floorplan: the core from 54%% utilization is %.1f um tall, less than the %.1f um that the macro block needs" $core_height $block_height]
}

# Leave 1.08 um (four rows, 22 M4 tracks) between the core and the pins.
# Eight rows took the die over its 27,770 um2 goal once the RTL grew to
# 14,388 um2 of cells and macros.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Record the sizing and the routing layers with the design
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block target_utilization $utilization
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M6] getRoutingLevel]

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set core_middle_x [expr {($core_left + $core_right) / 2}]
set core_middle_y [expr {($core_bottom + $core_top) / 2}]

# Beat buffer: both 128x64 regfiles stacked on the west edge, pins east
set beat_buffer [instances_of fakeregfile_128x64]
set height [master_height fakeregfile_128x64]
set bottom [expr {$core_middle_y - $height}]
foreach inst $beat_buffer {
  place_at $inst $core_left $bottom MY
  set bottom [expr {$bottom + $height}]
}

# Parse state: both 64x64 regfiles at the south end of the east edge, pins
# west, leaving the north end of that edge to the desc_ and wc_ pins
set parse_state [instances_of fakeregfile_64x64]
set width [master_width fakeregfile_64x64]
set height [master_height fakeregfile_64x64]
# Stack each on the one below as placed: place_at rounds y up to the M4
# grid, so a sum of heights from the core's edge overlapped them by 16 nm
# once the core started at 1.08 um (r39)
set bottom $core_bottom
foreach inst $parse_state {
  place_at $inst [expr {$core_right - $width}] $bottom R0
  set bottom [expr {[[$inst getBBox] yMax] / double($dbu)}]
}

# Descriptor cache ways and stack levels: two back-to-back columns in the
# middle, the cache facing west to the decoder and the stack east to the
# field writer
set rams [instances_of fakeram_256x64]
set cache {}
set stack {}
foreach inst $rams {
  if {[regexp {(?i)cache|desc} [$inst getName]]} {
    lappend cache $inst
  } elseif {[regexp {(?i)stack} [$inst getName]]} {
    lappend stack $inst
  }
}
if {[llength $cache] != 2 || [llength $stack] != 2} {
  error "floorplan: expected two descriptor cache and two stack macros, found [llength $cache] and [llength $stack] among [llength $rams]"
}
set width [master_width fakeram_256x64]
set height [master_height fakeram_256x64]
set bottom [expr {$core_middle_y - $height}]

# Round the pair apart on the site grid: the macro width is no multiple of
# a site, and rounding both to the nearest site can overlap them
set cache_x [expr {floor(($core_middle_x - $width) / $site) * $site}]
set stack_x [expr {ceil($core_middle_x / $site) * $site}]
# Stack each pair 0.288 um apart (six M4 tracks). Abutted, the upper macro's
# rd_out[0] pin stands 48 nm above the lower macro's M4 obstruction, and
# its wire kept an M4 spacing violation through all 64 router passes (r37).
set gap 0.288
foreach cache_way $cache stack_level $stack {
  place_at $cache_way $cache_x $bottom R0
  place_at $stack_level $stack_x $bottom MY
  set bottom [expr {$bottom + $height + $gap}]
}

# Keep cells 2 um clear of every macro, rows included
set halo 2.0
foreach inst [concat $beat_buffer $parse_state $rams] {
  block_placement_around $inst $halo
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pins: quarters at the south end of the west edge, refill and
# write-combining at the north end of the east edge, control, status, BIST,
# scan and clock on the north.
# The top mirrors engines 2 and 3 about the x axis, so engine 2's east pins
# and engine 3's west pins face each other across a 12 um channel. Spread
# over both edges, the two groups overlapped and the channel carried 534
# nets on 346 tracks of M4 to M7 (r40). Held to the west edge's south 43%
# and the east edge's north 45%, they stand apart in the mirrored engines:
# engine 3's quarters at the channel's north end, where they come in along
# the margin above engine 2, and engine 2's bus at its south mouth.
set input_pins [port_names {in_*}]
set east_pins [concat [port_names {desc_*}] [port_names {wc_*}]]
set north_pins [concat [port_names {clk rst_n}] [port_names {cfg_* stat_* bist_*}] \
  [port_names {scan_en test_mode scan_in* scan_out*}]]
place_side $input_pins west 4.0 [expr {$die_height * 0.43}]
place_side $east_pins east [expr {$die_height * 0.55}] [expr {$die_height - 4.0}]
place_side $north_pins north 4.0 [expr {$die_width * 0.5}]
check_unplaced_pins

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
