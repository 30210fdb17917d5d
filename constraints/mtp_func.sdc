# Sukhona-MTP functional constraints

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Hold test_mode and scan_en low, as the chip ties them in operation. The flow sets MTP_TEST_PINS_FREE
# to leave both free, so that the scan shift paths get hold repair along with the functional ones.
set test_pins_free [info exists ::env(MTP_TEST_PINS_FREE)]
if {!$test_pins_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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

# Link
set link_inputs [get_ports {m2s_* s2m_*} -filter "direction == input"]
set link_outputs [get_ports {m2s_* s2m_*} -filter "direction == output"]
set_input_delay {*}$core -max 450 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 450 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# DRAM channels
set channel_inputs [get_ports {ch0_* ch1_*} -filter "direction == input"]
set channel_outputs [get_ports {ch0_* ch1_*} -filter "direction == output"]
set_input_delay {*}$core -max 550 $channel_inputs
set_input_delay {*}$core -min 0 $channel_inputs
set_output_delay {*}$core -max 550 $channel_outputs
set_output_delay {*}$core -min 0 $channel_outputs

# AHB configuration port
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Power control and scan
# Bit 7 of the scan ports carries the hclk chain and bits 0 to 6 the clk chains. test_mode is held
# by case analysis, so it needs no budget.
set core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pwr_ch1_req scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_inputs [get_ports {scan_in[7]}]
set fabric_outputs [get_ports {scan_out[7]}]
set_input_delay {*}$core -max 450 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 450 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 450 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 450 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Asynchronous inputs
# rst_n and hresetn have no clock. Each sets its reset synchronizer at once, and the synchronizer
# releases on its own clock. Bound each pin's paths by one core period and cut hold.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# pwr_ch1_good comes from the board regulator with no clock and enters the core domain through a
# two-flop synchronizer. Bound it by one core period and cut hold.
set_max_delay 1111 -ignore_clock_latency -from [get_ports pwr_ch1_good]
set_false_path -hold -from [get_ports pwr_ch1_good]

# Crossings between clk and hclk
# The two clocks are asynchronous. Every path between them ends at the first stage of a two-flop
# synchronizer (named below by the D pins of its wrapper, of which only the first stage's sees the
# other clock), or at a register that takes a word held by the other domain only after a synchronized
# handshake. Each is bounded by one core period with clock latency ignored, and its hold check, which
# means nothing between unrelated edges, is cut.

# The AHB request enters the core domain through a synchronizer
set request_sync [get_pins u_csr/u_req_sync/*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Tag, address, write flag and write data stay put while the request is high, and the core domain
# takes them only once it has seen the synchronized request. The captured tag drives the answer's tag
# output, whose name synthesis gives the flop.
set request_capture [get_cells {u_csr/ack_tag* u_csr/address_q* u_csr/write_q* u_csr/wdata_q*}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $request_capture
set_false_path -hold -from [get_clocks hclk] -to $request_capture

# The acknowledge returns through a synchronizer in the hclk domain
set acknowledge_sync [get_pins u_ahb/u_ack_sync/*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# The answer's tag (the captured request tag) returns through a synchronizer in the hclk domain. It
# changes one core period before the acknowledge rises, and the slave compares the two synchronized.
# Bound it by half a core period, so that a new tag always reaches its synchronizer before the
# acknowledge that it goes with, with margin for a 2% faster clk and a slow first stage.
set answer_tag_sync [get_pins u_ahb/u_tag_sync/*/D]
set_max_delay 555 -ignore_clock_latency -from [get_clocks clk] -to $answer_tag_sync
set_false_path -hold -from [get_clocks clk] -to $answer_tag_sync

# Read data are loaded only for a new request, when its acknowledge rises, so they stay put from then
# until the next request, and the slave takes them only on the synchronized acknowledge and tag of
# that request, two hclk periods or more after the load
set held_answer [get_cells {u_csr/ack_rdata*}]
set_max_delay 1111 -ignore_clock_latency -from $held_answer -to [get_clocks hclk]
set_false_path -hold -from $held_answer -to [get_clocks hclk]

# The core's readiness reaches the slave through a synchronizer, so that an access during a core
# reset ends with an error
set core_reset_sync [get_pins u_ahb/u_core_sync/*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $core_reset_sync
set_false_path -hold -from [get_clocks clk] -to $core_reset_sync

# Free test pins
# With the test pins free, the flow also sees the paths that only test mode opens. test_mode is
# static, so it has no port budget, and every path from it is bounded by one core period instead.
# scan_en is timed from clk and also reaches the scan enables of the hclk chain, so those paths are
# bounded like the crossings above. The fabric reset bypass joins hresetn and test_mode to the AHB
# outputs with no register between. Those paths are timed in shift and cut here. scan_en changes only
# between shift and capture on the 10 ns test clock, so its paths to clk registers get nine core
# periods here. The shift mode times the same paths at that period.
if {$test_pins_free} {
  set core_registers [all_registers -clock clk]
  set_multicycle_path -setup 9 -from [get_ports scan_en] -to $core_registers
  set_multicycle_path -hold 8 -from [get_ports scan_en] -to $core_registers
  set_max_delay 1111 -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
  set fabric_registers [all_registers -clock hclk]
  set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_en] -to $fabric_registers
  set_false_path -hold -from [get_ports scan_en] -to $fabric_registers
  set_false_path -from [get_ports {test_mode hresetn}] -to $ahb_outputs
}
