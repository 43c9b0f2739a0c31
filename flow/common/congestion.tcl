# Congestion of a placed level
# Expects LEVEL. Routes the placed database globally, without saving it, to
# judge the placement by its overflow on each layer.

set level $::env(LEVEL)
set input [expr {[info exists ::env(CONGESTION_INPUT)] ? $::env(CONGESTION_INPUT) : "5_place"}]
source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $lowest-$highest -clock $lowest-$highest

# Hold back the platform's usual quarter of each layer for detailed routing
set_global_routing_layer_adjustment $lowest-$highest 0.25

file mkdir $build/reports
# CONGESTION_ITERATIONS bounds the router's extra passes, which grow slower
# at a congested top, so that the overflow map comes back in minutes
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 50}]
global_route -allow_congestion -congestion_iterations $iterations \
  -congestion_report_file $build/reports/$input.congestion.rpt -verbose
puts "congestion: report in $build/reports/$input.congestion.rpt"
