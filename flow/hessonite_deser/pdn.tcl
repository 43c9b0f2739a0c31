# Top power grid

set level hessonite_deser
set input 2_floorplan
source flow/common/open.tcl
source flow/common/pdn_util.tcl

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

# Rails and straps for the top's own cells, M7 between the engines, and M8
# and M9 for power alone
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 2.7 um of each net at 0.216 um, and over each write-combining
# lane three straps of each net take its pins. Each strap's centre lies
# midway between two M3 tracks (0.027 um plus a multiple of 0.036 um in die
# coordinates; the pitch is 75 tracks), so that the six V2 cuts of each
# stack to the rails stand on M3 tracks and the stack's M3 ends lie 18 nm
# from the wires on the next tracks. With the centres 3 nm from a track
# the ends stood 3 nm from one neighbour's wire and 3 nm into the other's.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.315
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
# M8 at its maximum width of 2 um, and M9 as wide as the 1 um spacing of
# wide metal allows with its straps still on the 2.5 um grid that puts
# every bump site over a strap of its net
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset [offset_for $core_bottom 6.0] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset [offset_for $core_left 5.0] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts 0.34 by 0.08 um apart keep the deck's 45 nm cut spacing, and V8
# cuts 0.114 um apart the cuts that the GDS check accepts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Give each engine its own M7, a VDD and VSS pair every 10.8 um with one
# pair straddling the engine's centre line, and take it onto the M6 supply
# pins. Sign-off's drop solver draws an engine's whole current at the middle
# of each M6 supply pin, which the core's straps missed by 2.1 um (VDD) and
# 3.3 um (VSS) over engines 0 to 2. There are as many straps as the core's.
# The halo keeps the core's M7 out of the 0.35 um above engines 2 and 3,
# where pdngen cannot repair the channel that it leaves.
set engine_width [expr {[[[ord::get_db] findMaster deser_engine] getWidth] / double($dbu)}]
set engine_offset [format %.3f [expr {fmod($engine_width / 2 - (0.544 + 0.072) / 2, 10.8)}]]
define_pdn_grid -name engines -voltage_domains CORE -macro -cells deser_engine -halo {0 0.4 0 0.4}
add_pdn_stripe -grid engines -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset $engine_offset -starts_with POWER
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engines -layers {M7 M8}

# SRAMs take their M4 supply pins up to the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# Give every write-combining lane its own M7 pair. The core's M7 pitch of
# 10.8 um misses some of the 8.36 um lanes, whose current then runs along
# M6 to the next strap.
define_pdn_grid -name lanes -voltage_domains CORE -macro \
  -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid lanes -layers {M4 M5}
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen
drop_vias_at_pin_edges $macro_masters 0.1

# Stop on any supply pin that the grid does not reach; the bumps feed the
# grid, so the top has no supply pins of its own
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
