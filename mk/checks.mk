# Project checks that sign-off does not make

CHECKS_BUILD ?= build/checks
CHECKS_PYTHON ?= python3

# Newest database of the flow: final, else placed, else synthesized
checks_results = $(FLOW_BUILD)/results/asap7/mtp/base
checks_newest = $(firstword $(wildcard $(addprefix $(checks_results)/,$(1))))
CHECKS_DESIGN ?= $(call checks_newest,6_final.odb 3_place.odb 1_synth.odb)
CHECKS_STITCHED ?= $(call checks_newest,6_final.odb 3_place.odb)
CHECKS_FLOORPLANNED ?= $(call checks_newest,6_final.odb 3_place.odb)
CHECKS_CHAINS ?= $(checks_results)/scan_chains.txt
CHECKS_FINAL ?= $(call checks_newest,6_final.odb)

# Sign-off's extracted parasitics beside the flow's build folder, one SPEF a corner
CHECKS_PARASITICS ?= $(dir $(patsubst %/,%,$(FLOW_BUILD)))signoff/mtp/parasitics

# The specification's SLVT limit, in percent of logic cells
CHECKS_SLVT_LIMIT ?= 32

# The specification's bound on clock arrival around the mean of a group, in percent of the period
CHECKS_SKEW_PERCENT ?= 5

define checks_need
	@test -n "$(2)" || { echo "$(1): no database found under $(checks_results)"; exit 1; }
	@echo "$(1): using $(2)"
endef

.PHONY: checks checks-selftest xreset handshake-check scan-sim clamp-check xprop vt-report clock-tree-check

checks: xreset handshake-check scan-sim clamp-check xprop vt-report clock-tree-check

# Four-state RTL simulation: control outputs known after both resets
xreset:
	$(CHECKS_PYTHON) scripts/check_xreset.py --work $(CHECKS_BUILD)/xreset

# RTL register handshake under resets: answer word still before every edge that can take it
handshake-check:
	$(CHECKS_PYTHON) scripts/check_handshake.py --work $(CHECKS_BUILD)/handshake

# Shift a pattern through all eight chains of the stitched netlist
scan-sim:
	$(call checks_need,scan-sim,$(CHECKS_STITCHED))
	$(CHECKS_PYTHON) scripts/check_scan.py $(CHECKS_STITCHED) $(CHECKS_CHAINS) --work $(CHECKS_BUILD)/scan

# Every output of the channel 1 domain passes exactly one clamp
clamp-check:
	$(call checks_need,clamp-check,$(CHECKS_DESIGN))
	$(CHECKS_PYTHON) scripts/check_clamps.py $(CHECKS_DESIGN) --work $(CHECKS_BUILD)/clamp

# Gate-level rail loss with channel 1 forced unknown
xprop:
	$(call checks_need,xprop,$(CHECKS_DESIGN))
	$(CHECKS_PYTHON) scripts/check_xprop.py $(CHECKS_DESIGN) --work $(CHECKS_BUILD)/xprop

# SLVT share and utilization
vt-report:
	$(call checks_need,vt-report,$(CHECKS_FLOORPLANNED))
	$(CHECKS_PYTHON) scripts/check_vt.py $(CHECKS_FLOORPLANNED) --work $(CHECKS_BUILD)/vt \
	  --slvt-limit $(CHECKS_SLVT_LIMIT)

# Clock skew and insertion delay at SS, TT and FF with sign-off's parasitics
clock-tree-check:
	$(call checks_need,clock-tree-check,$(CHECKS_FINAL))
	$(CHECKS_PYTHON) scripts/check_clock_tree.py $(CHECKS_FINAL) --parasitics $(CHECKS_PARASITICS) \
	  --work $(CHECKS_BUILD)/clock_tree --skew-percent $(CHECKS_SKEW_PERCENT)

# Each check must fail on its own bad input in tests/cases
checks-selftest:
	$(call checks_need,checks-selftest,$(CHECKS_DESIGN))
	$(CHECKS_PYTHON) scripts/checks_selftest.py --work $(CHECKS_BUILD)/selftest --design $(CHECKS_DESIGN) \
	  --parasitics $(CHECKS_PARASITICS)
