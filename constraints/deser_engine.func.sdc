# deser_engine, functional mode
# Times in ps, capacitances in fF.

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable and test mode are 0 while the core runs, so every flop takes
# its D input and the clock gates follow their enables. Shift mode times
# the scan paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads. A timing model of the engine is written without the
# drivers, because the top's own cells drive its pins.
if {![info exists ::writing_timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The top drives every input from a register over a channel wire, and
# registers every output after one: 470 ps to the port, 590 ps from it.
set top_inputs [get_ports -filter "direction == input" {rst_n cfg_* in_* desc_* wc_* bist_*}]
set top_outputs [get_ports -filter "direction == output" {stat_* in_* desc_* wc_* bist_*}]
set_input_delay {*}$core -max 470 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max 590 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Scan ports at half the period while the chains are idle. scan_en reaches
# the engine through the top's own scan enable tree, so it gets 150 ps
# more outside.
set scan_inputs [get_ports {test_mode scan_in*}]
set_input_delay {*}$core -max 588 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$core -max 738 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 588 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
