# Sukhona-MTP flow configuration

export DESIGN_NAME = mtp
export DESIGN_NICKNAME = mtp
export PLATFORM = asap7

MTP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MTP_ROOT
export MTP_FLOW = $(MTP_ROOT)/flow

# Functional constraints, with test_mode and scan_en left free so that shift paths get repair too
export MTP_SDC ?= $(MTP_ROOT)/constraints/mtp_func.sdc
export MTP_TEST_PINS_FREE = 1

# Kit flavours: the first Vt gives the flops, clock buffers, taps and fill
export ASAP7_USE_VT = LVT RVT SLVT

# Macros from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: slow for synthesis, slow and fast from the floorplan on
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Draw pictures without a display
export QT_QPA_PLATFORM = offscreen

# The flow's own reports give the figures; the stock metrics reports cost minutes a stage
export SKIP_REPORT_METRICS = 1

# Signals on M2 to M7 only; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Wire parasitics of the estimates, fitted to the routed database's extraction (run wire_model).
# The stage scripts read LAYER_PARASITICS_FILE; the platform's SET_RC_TCL is read by none of them.
export LAYER_PARASITICS_FILE = $(MTP_FLOW)/wire_rc.tcl

include $(MTP_FLOW)/synth.mk
include $(MTP_FLOW)/floorplan.mk
include $(MTP_FLOW)/place.mk
include $(MTP_FLOW)/cts.mk
include $(MTP_FLOW)/route.mk
include $(MTP_FLOW)/finish.mk
