# Clock tree settings

# The tree is built from the register view only: the macros' clock pins are detached first and hung on
# the nearest leaf of their own tree afterwards, so that they do not pull the register tree early.
export MTP_MACRO_CLOCK_PINS = clk wclk rclk
# Clock wires are modelled on M5, the layer the tree's trunks use, in place of the platform's average
export MTP_CLOCK_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The east strip's own branch: one buffer across the region and one for each band of this height, in um
export MTP_STRIP_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MTP_STRIP_CLOCK_BAND = 40
# Each macro clock pin (25 fF) gets a buffer of its own beside it, at the level of the nearest leaf buffer
export MTP_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# Registers further than this from their leaf buffer, in um, move to the nearest leaf of their branch.
# On the tree of run wire_port_trial two lay 52.8 and 115.2 um away (the second with a clock slew of
# 107.8 ps at TT after routing, at most 60) and every other register within 40 um.
export MTP_CLOCK_REGISTER_REACH = 40

# Port registers: the leaves of any that lie outside this window of the mean clock arrival at SS or FF
# after the tree, early and late side in ps, are moved (flow/clocks.tcl). Sign-off's rule is 55.55 ps
# and the window keeps 5 ps inside it. From the tree's estimate to the routed and extracted database of
# run eco_slew40, a port register's distance from the mean changed by -23.5 to +11.2 ps (1st and 99th
# percentiles at SS, run port_skew_probe), so the window is 50.5 less those: 26 early, 39 late.
export MTP_PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export MTP_PORT_SKEW_WINDOW = 26 39

# Port budgets follow the tree: the SDC is sourced again after it, then timing is repaired
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MTP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(MTP_FLOW)/cts_post.tcl

# Repair margins, in ps: hold keeps 10 ps for the difference between the flow's and sign-off's extraction
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
