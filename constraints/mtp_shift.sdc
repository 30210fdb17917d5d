# Sukhona-MTP scan shift constraints

# Shift clocks
# Both clocks come from the tester at 100 MHz and are timed together, because no chain mixes them.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Crossings between clk and hclk
# No chain mixes the two clocks, so every path between them is a functional crossing that ends at a
# scan flop, which takes SI in shift, or at a synchronizer as in the functional mode. Bound each by one
# core period with clock latency ignored, as in the functional mode, and cut its hold check, which
# means nothing between the two trees' edges.
# Paths from ports keep their shift budgets, since the tester drives them on the shift clocks.
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set_max_delay 1111 -ignore_clock_latency -from $core_registers -to $fabric_registers
set_max_delay 1111 -ignore_clock_latency -from $fabric_registers -to $core_registers
set_false_path -hold -from $core_registers -to $fabric_registers
set_false_path -hold -from $fabric_registers -to $core_registers

# Test controls
# Hold test_mode high. It opens the clock gates, bypasses the reset synchronizers and releases the
# channel 1 clamps. scan_en stays free with the port budget below, so that its paths to the scan
# enables of every scan flop, of both clocks, are timed on the shift clocks.
set_case_analysis 1 [get_ports test_mode]

# pwr_ch1_good comes from the board regulator with no clock, in shift as in operation, and enters
# through a two-flop synchronizer. Bound it by one core period and cut hold, as in the functional mode.
set_max_delay 1111 -ignore_clock_latency -from [get_ports pwr_ch1_good]
set_false_path -hold -from [get_ports pwr_ch1_good]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros by 10%, because the kit gives them a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Measure port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ports of the hclk domain: AHB, its reset and the hclk chain on bit 7
set fabric_inputs [get_ports {ahb_* hresetn scan_in[7]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_out[7]} -filter "direction == output"]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Every other port on clk
set core_ports {m2s_* s2m_* ch0_* ch1_* rst_n pwr_ch1_req test_mode scan_en}
lappend core_ports scan_in\[0\] scan_in\[1\] scan_in\[2\] scan_in\[3\] scan_in\[4\] scan_in\[5\] scan_in\[6\]
lappend core_ports scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\] scan_out\[4\] scan_out\[5\] scan_out\[6\]
set core_inputs [get_ports $core_ports -filter "direction == input"]
set core_outputs [get_ports $core_ports -filter "direction == output"]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
