# Floorplan settings

# Outline: 52% utilization (standard cells with taps, scan flops and macros over the core), 1.3:1 wide
export MTP_UTILIZATION = 0.52
export MTP_UTILIZATION_TOLERANCE = 0.03
export MTP_ASPECT = 1.3
export MTP_CORE_MARGIN = 1.08

# Keep-out for the thermal sensor and process monitor, as fractions of the die
export MTP_KEEPOUT_SIZE = 25
export MTP_KEEPOUT_CENTER = 0.60 0.30
export MTP_KEEPOUT_LAYERS = M1 M2 M3 M4 M5 M6 M7

# PD_CH1 region for u_ch1, sized from its cells and macros; always-on rows east of it, at least 11 um,
# since a 6.5 um strip left a tenth of the channel 1 port's cells west of the region
export MTP_REGION_INSTANCE = u_ch1
export MTP_REGION_MIN_WEST = 0.61
export MTP_REGION_PORT_INSTANCE = u_ch1_port
export MTP_EAST_STRIP_MIN = 11.0
export MTP_STRIP_DENSITY = 0.5
export MTP_WELL_GAP = 0.216
export MTP_MIN_ROW_WIDTH = 2.0

# Macro columns: channel 0 east of the link logic and north of its port registers
export MTP_LINK_INSTANCES = u_ingress u_response
# Read-return beats in the south row, nearer the read-return pins; write beats in the north row
export MTP_MACRO_ROW_UNITS = u_read_buffer u_write_buffer
export MTP_CH0_PORT_INSTANCE = u_ch0_port
export MTP_MACRO_CHANNEL = 16.0
export MTP_MACRO_SOUTH = 10.0
export MTP_MACRO_STACK_GAP = 1.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Pins by edge: link west, channel 0 south, channel 1 east, the rest north
export MTP_PINS_WEST = m2s_req_* m2s_rwd_* s2m_ndr_* s2m_drs_*
export MTP_PINS_SOUTH = ch0_*
export MTP_PINS_EAST = ch1_*
export MTP_PINS_NORTH = clk rst_n hclk hresetn ahb_* pwr_ch1_* test_mode scan_*
export MTP_PINS_NORTH_SPAN = 0.25 0.75
export MTP_PIN_LAYER_SIDES = M4
export MTP_PIN_LAYER_ENDS = M5
export MTP_PIN_CORNER = 3.0
export MTP_PIN_LENGTH = 0.5

# Scan: chains stay inside one clock and one supply; no chain ends on a synchronizer's first stage
export MTP_CLAMP_INSTANCE = u_ch1_iso
export MTP_ASYNC_INPUTS = rst_n hresetn pwr_ch1_good
export MTP_SCAN_BAND = 10.0

# Skip the stock timing repair before placement: it sees no wires, took 22 minutes at 75,000 cells and
# moved cells to SLVT on guesses. Timing-driven placement removes the synthesis buffers itself.
export REMOVE_ABC_BUFFERS = 1

export PRE_FLOORPLAN_TCL = $(MTP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(MTP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(MTP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(MTP_FLOW)/macros.tcl
export POST_TAPCELL_TCL = $(MTP_FLOW)/rows.tcl
export PDN_TCL = $(MTP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MTP_FLOW)/bumps.tcl

# Power grid: M5 strap pitch, bumps
export MTP_STRAP_PITCH = 5.4
export MTP_BUMP_PITCH = 40.0
export MTP_BUMP_SIZE = 16.0
export MTP_BUMP_LAYER = M9
export MTP_JOIN_LAYER = M8
