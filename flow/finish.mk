# Finishing settings

# M8 and M9 carry the grid and bumps; the platform gives them no resistance, so the final report's
# drop analysis takes the extraction rules' values
export MTP_TOP_LAYER_RC = M8 8.4e-3 M9 8.9e-3
export PRE_FINAL_REPORT_TCL = $(MTP_FLOW)/finish_pre.tcl
export POST_FINAL_REPORT_TCL = $(MTP_FLOW)/finish_post.tcl

# Drop analysis of both supplies at the slow corner's voltage
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_CH1 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# ECO: delay stages in front of the reset synchronizers' asynchronous pins
# In shift, test_mode bypasses the synchronizers and the tester drives rst_n and hresetn on the shift
# clocks. The synchronizer flops sit late on the tree, and their removal checks missed by up to 55 ps
# at SS and 32 ps at FF with only the port buffer in front (run signoff_first). A BUFx2 adds about
# 25 ps at SS and 13 ps at FF, so six of them leave margin at both corners. The functional paths are
# bounded by one core period, which the stages do not approach.
export MTP_RESET_SYNC_CELLS = u_rst_core/u_stage1 u_rst_core/u_stage2 u_rst_fabric/u_stage1 u_rst_fabric/u_stage2
export MTP_RESET_DELAY_STAGES = 6

# ECO: setup margin of the repair, for the new route of the repaired placement
# The route stage's global-route estimate and the extracted slack of its routed database differed by
# 10.2 ps at SS (-124.7 and -134.9 ps, runs cts_clean and signoff_clean); the margin is twice that.
export MTP_ECO_SETUP_MARGIN = 20
# ECO: slew margin of the repair, in percent of each pin's limit, for the same new route
# After the ECO of run signoff_packed_eco, whose repair cleared every slew miss on its own figures,
# sign-off read 72 pins over the 320 ps limit at SS: most by 2 to 7% (scan-enable and data pins of
# the channel 0 queue and the channel 1 buffers) and one net by 55% (a NAND2x1 east of a channel 1
# macro driving two gates 40 um west of it). A margin of 20% covered the first group. With it, run
# signoff_make_clean still read 51 pins over at SS and 58 at FF after the route from guides. Those
# left after the threshold-voltage stage (run vt_first) are on four nets: two driven by BUFx16f
# repair buffers with 23 and 35 loads over 48 and 84 um, read at up to 367 ps at FF, and two driven
# by INVx2 cells over 43 and 51 um, at 327 ps at SS. On the first kind the wire sets the slew, and no
# cell swap mends it. A miss of 367 ps after a 20% margin means a routed slew at least 1.43 times
# the repair's estimate, so the margin is 40%.
export MTP_ECO_SLEW_MARGIN = 40

# ECO: loads of a net that the ECO's repair drives from a new cell, at most, and the buffer that takes
# each further group. In runs vt_first and wire_port_trial the slew misses left after the ECO were all
# on new BUFx16f nets with 23 to 35 loads over 48 to 84 um. A limit of 12 cuts the worst of them into
# groups that span about a third of its length.
export MTP_ECO_REPEATER_FANOUT = 12
export MTP_ECO_SPLIT_BUFFER = BUFx6f_ASAP7_75t_L

# ECO: port registers further than this from the mean clock arrival at SS or FF on the extracted
# routed database get their leaves moved once more, early and late side in ps. The ECO's route moved
# these registers by about 3 ps (run eco_slew40), so 44 ps keeps them inside 50.5 ps, 5 ps within
# sign-off's rule.
export MTP_ECO_PORT_SKEW_WINDOW = 44 44
