# Top power grid
#
# The top's share of the static drop is 1.8% of 0.7 V, 12.6 mV on each
# rail, from the bumps to the engine pins and the top's cells, at the
# workload's power. It is sized at peak: about 36 mW an engine (21 mW of
# macros and 15 mW of logic) and 26 mW of top macros (2 x 5, 8 x 2 mW) with
# about 15 mW of top logic, 185 mW over 0.09 mm2, or 2.5 W/mm2 (3.6 uA/um2)
# over an engine. The bumps are 50 um apart on a checkerboard, so each one
# feeds 5,000 um2, up to 18 mA over an engine.
#
#   M9 and M8, 1.4 um straps, one of each net every 5 um, VDD on multiples
#     of 5 um so that every VDD bump site lies on a VDD strap and every VSS
#     site between two VSS straps: 0.401 x 5 / 1.4 = 1.43 ohm/sq for each
#     net and direction. Spreading 18 mA from a bump pad of about 12 um to
#     the 35 um half-distance of same-net bumps: 18 mA x 1.43 / 2pi x
#     ln(35 / 6) = 7.2 mV.
#   M7, 0.544 um, a pair every 10.8 um over everything, 36 uA/um over an
#     engine. Between M8 crossings of one net 5 um apart: 0.1 mV.
#   V6 into the engine's M6 pins, 0.2 mA a crossing, and the engine's M6
#     between M7 pairs 10.8 um apart: 1.2 mV together.
#   V7 and V8 cut arrays at every crossing: under 1 mV.
#   Total about 9.5 mV, 1.4% at peak, inside the 1.8% at the lower
#   workload power. The M8 and M9 straps cover 56% of those layers, which
#   carry power only.
#
# Cut pitches: V6 at 0.34 by 0.08 um keeps the deck's 45 nm cut spacing,
# and V8 at 0.114 um keeps the cuts that the GDS check accepts.

set level hessonite_deser
set input 2_floorplan
source flow/common/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Offset from the core edge of the first VDD strap's centre, so that the
# VDD straps lie on multiples of the pitch in die coordinates
proc offset_for {start pitch} {
  set centre [expr {ceil($start / $pitch) * $pitch}]
  return [format %.3f [expr {$centre - $start}]]
}

# Rails and straps for the top's own cells, M7 over everything, and M8 and
# M9 for power alone
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset [offset_for $core_bottom 5.0] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset [offset_for $core_left 5.0] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Engines take M7 onto their M6 supply pins
define_pdn_grid -name engines -voltage_domains CORE -macro -cells deser_engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs take their M4 supply pins up to the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Stop on any supply pin that the grid does not reach; the bumps feed the
# grid, so the top has no supply pins of its own
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
