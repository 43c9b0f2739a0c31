# deser_engine, scan shift mode
# Times in ps, capacitances in fF.

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the chains in shift: every flop takes its scan input, every clock gate opens
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains: 4 ns outside the block at each end
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Every other port at 40% of the shift period
set other_inputs [get_ports -filter "direction == input" {rst_n cfg_* in_* desc_* wc_* bist_*}]
set other_outputs [get_ports -filter "direction == output" {stat_* in_* desc_* wc_* bist_*}]
set_input_delay {*}$core -max 4000 $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max 4000 $other_outputs
set_output_delay {*}$core -min 0 $other_outputs
