# Wire parasitics for the estimates

# Start from the platform's layers and vias
source $::env(PLATFORM_DIR)/setRC.tcl

# Fit to the extraction of the routed database (run wire_model)
# C is fitted per layer against the global-route estimator's own lengths, which put the pin stubs on
# M2. R is the fitted value raised by 15%, and the via resistance is the platform's raised by 40%,
# because the estimator lays about 0.71 of the routed vias and its driver-to-load paths are shorter
# than the routed ones. With that the estimated setup WNS came within 3 ps of the extracted one.
set_layer_rc -layer M2 -resistance 3.877E-02 -capacitance 1.471E-01
set_layer_rc -layer M3 -resistance 4.269E-02 -capacitance 1.727E-01
set_layer_rc -layer M4 -resistance 2.307E-02 -capacitance 2.024E-01
set_layer_rc -layer M5 -resistance 2.140E-02 -capacitance 1.598E-01
set_layer_rc -layer M6 -resistance 1.336E-02 -capacitance 1.977E-01
set_layer_rc -layer M7 -resistance 1.390E-02 -capacitance 1.838E-01
set_layer_rc -via V1 -resistance 2.408E-02
set_layer_rc -via V2 -resistance 2.408E-02
set_layer_rc -via V3 -resistance 2.408E-02
set_layer_rc -via V4 -resistance 1.652E-02
set_layer_rc -via V5 -resistance 1.652E-02
set_layer_rc -via V6 -resistance 1.148E-02

# Placement estimate of signal wires, per um of Steiner length (run wire_model)
set_wire_rc -signal -resistance 3.49E-02 -capacitance 1.892E-01
