# Fill, extraction and the final views
# Expects LEVEL. FINAL_INPUT (8_route unless set) names the routed database.

set level $::env(LEVEL)
set input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "8_route"}]
set ::clock_tree_built 1
source flow/common/open.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Fill the empty sites, with the kit's filler cells of every flavour that
# the rows take
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database and the DEF before extraction, which drops the
# router's patches
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_pg.v
puts "final: wrote $build/9_final.odb"

# Extract at the kit's one set of rules and report the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
read_spef $build/9_final.spef

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the extracted clock wires. Read before the
# extraction, they took a register that arrives at 906.3 ps as the mean,
# and the port paths read up to 90 ps short (r34c).
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
report_stage 9_final
report_clock_skew -digits 1 > $build/reports/9_final.skew.rpt
report_power > $build/reports/9_final.power.rpt
