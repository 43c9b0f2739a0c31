# Engine power grid

set level deser_engine
set input 2_floorplan
source flow/common/open.tcl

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

# Stop on any supply pin that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
