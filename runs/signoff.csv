name,figure,value
mtp,bench_command_latency_cycles,6
mtp,bench_cycles_per_line,1.371
mtp,bench_cycles_per_line_repeats,2.166
mtp,bench_peak_window_end_ns,3502.2
mtp,bench_peak_window_start_ns,833.4
mtp,cell_area_um2,16421.5
mtp,core_area_um2,53823.3
mtp,die_area_um2,54838.8
mtp,excepted_endpoints,462
mtp,exceptions,26
mtp,hold_slack_ns,0.002687
mtp,max_delays_ns,1.666
mtp,period_ns,1.111
mtp,power_mw,106.782
mtp,setup_slack_ns,0.011774
mtp,synth_cells,108496
mtp,timed_endpoints,130178
mtp,wire_length_um,1.09556e+06
