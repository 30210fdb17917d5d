# Channel 1 clock gate with its output left open

set gate_output [get_pins u_ch1_power/u_clock_gate/u_icg/GCLK]
disconnect_pin [get_nets -of_objects $gate_output] $gate_output
