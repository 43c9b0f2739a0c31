# hessonite_deser, scan shift mode
# Times in ps, capacitances in fF.

# Core and register clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 150 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Hold the chains in shift: every flop takes its scan input, every clock
# gate opens and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set test [at_mean_arrival tck]

# Scan chains: 4 ns outside the block at each end, chain 91 in reg_clk
set core_scan_in [get_ports {scan_in[*]} -filter "full_name != scan_in\[91\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "full_name != scan_out\[91\]"]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 4000 [get_ports {scan_in[91]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[91]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[91]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[91]}]

# Core ports at 40% of the shift period; the core reset drives every
# flop's reset directly while the synchronizers are bypassed
set core_inputs [get_ports -filter "direction == input" {s_axis_* m_axi_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axi_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port at 40% of the shift period
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Test access port at 40% of tck
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$test -max 8000 $tap_inputs
set_input_delay {*}$test -min 0 $tap_inputs
set_output_delay {*}$test -max 8000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Asynchronous resets
# While the synchronizers are bypassed the register port reset drives the
# handshake flops in clk as well as the port's own flops in reg_clk: it is
# bounded to one shift period and not checked for hold.
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The test reset likewise drives the test bridge's flops in clk as well as
# the TAP's flops: bounded to one shift period and not checked for hold.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# The core reset drives the register handshake's flops in reg_clk too, with
# the register port reset, so it has the same bound there.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks reg_clk]

# Clock domain crossings
# The register port's request level and held command reach clk through a
# two-stage synchronizer and are read only once it has settled. Each such
# path keeps the functional bound of one core period in shift too.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge and the interrupt cross back into reg_clk through
# synchronizers, and the held response is read after the acknowledge:
# bounded to one core period likewise.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The TAP's BIST request level reaches clk through a synchronizer: bounded
# to one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The request's echo and each bit of the BIST status reach tck through
# synchronizers: bounded to one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
