# Detailed routing
# Expects LEVEL. ROUTE_INPUT (7_groute unless set) names the database to
# start from and ROUTE_OUTPUT (8_route unless set) the one to write: from a
# routed database the router keeps the wires it finds and runs its repair
# passes on the violations that they hold.

set level $::env(LEVEL)
set input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "7_groute"}]
set output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "8_route"}]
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
detailed_route -output_drc $build/reports/$output.drc.rpt \
  -droute_end_iter [expr {$passes - 1}] -or_seed 1 -verbose 1

# ASAP7 has no antenna rules, so this only confirms an empty report
check_antennas -report_file $build/reports/$output.antenna.rpt

set_propagated_clock [all_clocks]
write_db $build/$output.odb
puts "route: wrote $build/$output.odb"
