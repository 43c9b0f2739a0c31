# hessonite_deser, functional mode
# Times in ps, capacitances in fF.

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 150 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Functional mode uses the reset synchronizers, so the bypass mux is held
set_case_analysis 0 [get_ports test_mode]

# Scan enable is 0 while the core runs, so every flop takes its D input and
# the clock gates follow their enables. Shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]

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

# Ingress AXI4-Stream
set ingress_inputs [get_ports -filter "direction == input" s_axis_*]
set ingress_outputs [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core -max 470 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 470 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# AXI4 write master
set master_inputs [get_ports -filter "direction == input" m_axi_*]
set master_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 590 $master_inputs
set_input_delay {*}$core -min 0 $master_inputs
set_output_delay {*}$core -max 590 $master_outputs
set_output_delay {*}$core -min 0 $master_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$register -max 2250 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2250 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Test access port at 40% of tck
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$test -max 8000 $tap_inputs
set_input_delay {*}$test -min 0 $tap_inputs
set_output_delay {*}$test -max 8000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Scan ports at half the period of the domain each chain runs in. scan_en
# keeps its budget, although case analysis holds it in this mode.
set core_scan_in [get_ports {scan_in[*]} -filter "full_name != scan_in\[91\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "full_name != scan_out\[91\]"]
set_input_delay {*}$core -max 588 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 588 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 588 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 2500 [get_ports {scan_in[91]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[91]}]
set_output_delay {*}$register -max 2500 [get_ports {scan_out[91]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[91]}]

# The engines' scan inputs carry nothing while scan_en is 0, but the
# engines' timing models keep their setup checks on them whatever scan_en
# is, so setup is not checked on them in this mode. The engine's
# equivalence check, run with scan_en at 0, shows that its scan inputs then
# reach no register and no output. Hold stays checked here, and shift mode
# times these paths in full.
set_false_path -setup -to [get_pins u_engine*/scan_in*]

# Asynchronous resets
# The core reset is asserted at any time and released through its
# synchronizer; it also forces the AXI4 ready and valid outputs low
# directly, so it is bounded to one core period and not checked for hold.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The register port reset has the register port's budget, so it is timed
# as a reg_clk input like the rest of the port, also where it forces reg_ack
# low. A bound with -ignore_clock_latency here dropped the capture latency
# but kept the launch side's mean arrival (436 ps after the tree).

# The register port reset reaches clk only at the reset pins of its own
# synchronizer there and of the register handshake's, whose releases are
# resynchronized in clk. It is bounded to one reg_clk period from the
# port's edge, external delay included: the bound on reg_clk to clk below
# would add that delay to one core period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks clk]

# The test reset is released through its synchronizers in tck and clk:
# bounded to one tck period.
set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Clock domain crossings
# The register port's request level and held command reach clk through a
# two-stage synchronizer and are read only once it has settled. Each such
# path is bounded to one core period, the shorter of the two clocks.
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
