# Engine power grid
#
# The engine's share of the static drop is 0.6% of 0.7 V, 4.2 mV on each
# rail, at the workload's power. The grid is sized at peak power instead:
# 21 mW of macros (4 x 3, 2 x 2, 2 x 2.5 mW) and about 15 mW of logic over
# the 10,500 um2 outside them, 2.0 uA/um2 at 0.7 V. The top feeds the
# engine through its M6 straps, which are the engine's supply pins.
#
#   M1+M2 rails, 0.018 um each: 70.4 and 46.2 ohm/um, 27.8 in parallel.
#     A rail carries 0.27 um of row, 0.55 uA/um. Between M5 pairs 5.4 um
#     apart: 0.55e-6 x 27.8 x 5.4^2 / 8 = 0.06 mV.
#   V2-V4 stack at each rail crossing, 46 ohm, 3 uA: 0.14 mV.
#   M5, 0.12 um: 3.9 ohm/um, 11 uA/um over 5.4 um of core. Between M6
#     pairs 5.4 um apart: 0.16 mV.
#   V5, one cut of 11.8 ohm at each M5/M6 crossing, 60 uA: 0.7 mV.
#   Total about 1.1 mV, 0.15% at peak, a quarter of the share.
#
# The M5 pair pitch is not set by the drop: every 8.36 um wide regfile must
# have a VDD and a VSS strap over its M4 supply pins, so a pair comes at
# least every 8 um; 5.4 um (20 rows) is used. The M6 pitch matches it, so
# that the top's M7 straps find an engine pin every 5.4 um along their length.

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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros take their M4 supply pins up to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop on any supply pin that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
