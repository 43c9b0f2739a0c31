# Engine power grid

set level deser_engine
set input 2_floorplan
source flow/common/open.tcl
source flow/common/pdn_util.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with the M6 straps as the engine's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 0.12 um every 5.4 um of each net keeps the via stacks to the rails
# off most of the M2 and M3 tracks, and leaves the drop at 0.48% of the
# 0.75% that the engine may take. M6 keeps the 5.4 um pitch of the pins
# that the top's M7 straps land on.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# Add a pair at each row end beside a macro that lies over 2.5 um from the
# pattern, since a rail fed from one side drops most there (VSS 0.602% at
# the parse table's west row ends in r40, 4.5 um from the last pair)
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]]
set pair_left [expr {$core_left + 0.300 - 0.060}]
set pair_width 0.312
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc beside_macro {boxes x y} {
  foreach box $boxes {
    if {$x > [ord::dbu_to_microns [$box xMin]] - 2.0 && $x < [ord::dbu_to_microns [$box xMax]] + 2.0 &&
        $y > [ord::dbu_to_microns [$box yMin]] && $y < [ord::dbu_to_microns [$box yMax]]} { return 1 }
  }
  return 0
}
set extra_offsets {}
foreach box $macro_boxes {
  set middle [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  set row_end [expr {[ord::dbu_to_microns [$box xMin]] - 2.0}]
  set last [expr {$pair_left + 5.4 * floor(($row_end - $pair_left - $pair_width) / 5.4)}]
  if {$row_end > $core_left + 2.5 && ![beside_macro $macro_boxes [expr {$row_end - 0.5}] $middle] &&
      $row_end - $last - $pair_width > 2.5} {
    lappend extra_offsets [format %.3f [expr {$row_end - 0.1 - $pair_width + 0.060 - $core_left}]]
  }
  set row_start [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}]
  set next [expr {$pair_left + 5.4 * ceil(($row_start - $pair_left) / 5.4)}]
  if {$row_start < $core_right - 2.5 && ![beside_macro $macro_boxes [expr {$row_start + 0.5}] $middle] &&
      $next - $row_start > 2.5} {
    lappend extra_offsets [format %.3f [expr {$row_start + 0.1 + 0.060 - $core_left}]]
  }
}
foreach offset [lsort -unique -real $extra_offsets] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}
puts "pdn: [llength [lsort -unique $extra_offsets]] M5 pairs at row ends, offsets [lsort -unique -real $extra_offsets]"
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros take their M4 supply pins up to M5 straps of their own, 0.216 um
# every 1.08 um, and on to the M6 straps. With only the core's M5 straps,
# two of each net over an 8.4 um register file, the drop at the parse
# table's macro reached 0.718% against 0.6% (r27). No cell stands under a
# macro, so these straps take no M2 or M3 track.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
drop_vias_at_pin_edges $macro_masters 0.1

# Stop on any supply pin that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
