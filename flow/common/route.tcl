# Detailed routing
# Expects LEVEL.

set level $::env(LEVEL)
set input 7_groute
set ::clock_tree_built 1
source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# The router follows the global route's guides, which the database holds
if {![grt::have_routes]} {
  error "route: $input.odb holds no global route"
}
file mkdir $build/reports
set_routing_layers -signal M2-$highest -clock M4-$highest
# ROUTE_PASSES bounds the router's passes. A first pass alone gives a
# routed database, violations and all, for the sign-off run to judge. The
# router numbers its passes from 0 and stops after the one that
# -droute_end_iter names: with 1 it began a second pass (r21).
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 64}]
puts "route: detailed routing with at most $passes passes"
detailed_route -output_drc $build/reports/8_route.drc.rpt \
  -droute_end_iter [expr {$passes - 1}] -or_seed 1 -verbose 1

# ASAP7 has no antenna rules, so this only confirms an empty report
check_antennas -report_file $build/reports/8_route.antenna.rpt

set_propagated_clock [all_clocks]
write_db $build/8_route.odb
puts "route: wrote $build/8_route.odb"
