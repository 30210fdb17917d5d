# Sukhona-MTP sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Trial synthesis at the smallest tracker gives about 108,000 cells; the ceiling is twice that
cells = 216000

[limits]
# 3% static drop at 1.25 times peak power is 2.4% at the peak workload
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 2.0, fakeregfile_64x64 = 0.8 }

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 1.111

# Core and fabric clocks in both functional modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "ch1off"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "ch1off"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Link ports
[[timing.port]]
name = ["m2s_*", "s2m_*"]
modes = ["func", "ch1off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# DRAM channel ports
[[timing.port]]
name = ["ch0_*", "ch1_*"]
modes = ["func", "ch1off"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# AHB-Lite configuration port, on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "ch1off"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every other port in the functional modes, with drivers and loads for all
[[timing.port]]
name = ["*"]
modes = ["func", "ch1off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# One 64-byte line every two core cycles, reads and writes mixed, from the workload run
[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

# Request accepted on the link to the first DRAM command, without contention
[[goal]]
figure = "bench_command_latency_cycles"
max = 7

# Outline at 52% utilization and 1.3:1, from the synthesized area of the RTL with the register
# handshake and clean-up count repair (108,490 cells; die 54,839 um2), rounded up to 50 um2
[[goal]]
figure = "die_area_um2"
max = 54850
