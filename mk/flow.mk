# Physical flow through placement

FLOW_BUILD ?= build/flow

# The layout is built from the RTL as it stood before the register handshake mend, and carries that
# mend as a functional ECO (flow/eco_function.tcl) on its routed database. flow/rtl_eco.patch is the
# mend; make takes it back out of a copy of rtl/, and that copy is what synthesis reads. The digests
# name the copies as rtl/..., so the stages run again only when the content changes.
FLOW_ECO_PATCH = flow/rtl_eco.patch
flow_frozen = $(FLOW_BUILD)/frozen
FLOW_RTL ?= $(addprefix $(flow_frozen)/,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/mtp_func.sdc
FLOW_CORES = 4

# The platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4 (no scan twin)
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_work = $(abspath $(FLOW_BUILD))
flow_results = $(FLOW_BUILD)/results/asap7/mtp/base
flow_stamps = $(FLOW_BUILD)/stamps
flow_settings = $(patsubst $(flow_frozen)/%,%,$(FLOW_RTL)) | $(FLOW_SDC) | $(FLOW_CORES) | $(FLOW_DONT_USE)

# Clock tree, routing and finishing run on more threads; both counts are fixed, so that runs repeat
FLOW_LATE_CORES = 8

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" MTP_SDC=$(abspath $(FLOW_SDC)) DONT_USE_CELLS="$(FLOW_DONT_USE)"

flow_synth_inputs = $(FLOW_RTL) flow/config.mk flow/synth.mk flow/setup.tcl flow/scan_replace.tcl
flow_floorplan_inputs = $(flow_results)/1_2_yosys.v $(flow_results)/1_synth.odb $(FLOW_SDC) flow/config.mk flow/floorplan.mk \
  flow/setup.tcl flow/outline.tcl flow/floorplan.tcl flow/macros.tcl flow/rows.tcl flow/pins.tcl \
  flow/pdn.tcl flow/bumps.tcl flow/domains.tcl flow/wire_rc.tcl
flow_place_inputs = $(flow_results)/2_floorplan.odb $(flow_results)/2_floorplan.sdc flow/config.mk flow/place.mk \
  flow/setup.tcl flow/domains.tcl flow/scan.tcl flow/scan_stitch.tcl flow/place_domains.tcl flow/place_report.tcl flow/layout_image.tcl \
  flow/place_repair_pre.tcl flow/place_repair_post.tcl flow/wire_rc.tcl
flow_late_common = flow/config.mk flow/setup.tcl flow/domains.tcl flow/wire_rc.tcl $(FLOW_SDC)
flow_cts_inputs = $(flow_results)/3_place.odb $(flow_late_common) flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clocks.tcl
flow_route_inputs = $(flow_results)/4_cts.odb $(flow_late_common) flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl
flow_eco_inputs = $(flow_late_common) $(FLOW_ECO_PATCH) flow/eco_function.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_detail.tcl flow/reports.tcl flow/finish.mk flow/finish_pre.tcl flow/finish_post.tcl
flow_vt_inputs = $(flow_late_common) flow/eco_vt_extract.tcl flow/eco_vt.tcl flow/reports.tcl flow/finish.mk flow/finish_pre.tcl flow/finish_post.tcl
flow_finish_inputs = $(flow_results)/5_route.odb $(flow_late_common) flow/finish.mk flow/finish_pre.tcl flow/finish_post.tcl flow/reports.tcl flow/layout_image.tcl flow/ir_maps.tcl

# Renew a stage's input digest only when its content changes, so that make dates follow content
define flow_digest
	@mkdir -p $(@D)
	@{ md5sum $(1) | sed 's|  $(flow_frozen)/|  |' && echo '$(flow_settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: synth floorplan place place-global cts grt route finish eco-grt eco vt flow-always flow-frozen-rtl

# The RTL of the layout: rtl/ with the mend taken out. A copy is written only where its content
# changed. A patch that no longer applies stops the build.
flow-frozen-rtl:
	@rm -rf $(flow_frozen).new && mkdir -p $(flow_frozen).new/rtl $(flow_frozen)/rtl
	@cp rtl/*.sv $(flow_frozen).new/rtl/
	@cd $(flow_frozen).new && patch --quiet --reverse --strip=1 --no-backup-if-mismatch < $(CURDIR)/$(FLOW_ECO_PATCH) \
	  || { echo "flow: $(FLOW_ECO_PATCH) does not come out of rtl/"; exit 1; }
	@for file in $(flow_frozen).new/rtl/*.sv; do \
	  cmp -s $$file $(flow_frozen)/rtl/$${file##*/} || cp $$file $(flow_frozen)/rtl/; \
	done
	@rm -rf $(flow_frozen).new

FLOW_ORFS_LATE = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=$(FLOW_LATE_CORES),$(FLOW_ORFS))

# Detailed routing, finishing and the ECO run on 12 threads. The detailed router peaked at 44.3 GB on
# 12 threads (43.4 GB on 8) of the machine's 47 GB, so nothing heavy may run beside these stages.
FLOW_ROUTE_CORES = 12
FLOW_ORFS_ROUTE = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=$(FLOW_ROUTE_CORES),$(FLOW_ORFS))

synth: $(flow_stamps)/synth.done
floorplan: $(flow_stamps)/floorplan.done
place: $(flow_stamps)/place.done

$(flow_stamps)/synth.digest: flow-always flow-frozen-rtl
	$(call flow_digest,$(flow_synth_inputs))

$(flow_stamps)/floorplan.digest: $(flow_stamps)/synth.done flow-always
	$(call flow_digest,$(flow_floorplan_inputs))

$(flow_stamps)/place.digest: $(flow_stamps)/floorplan.done flow-always
	$(call flow_digest,$(flow_place_inputs))

$(flow_stamps)/synth.done: $(flow_stamps)/synth.digest
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/scan_replace.tcl) RUN_LOG_NAME_STEM=1_3_scan_replace
	touch $@

# Synthesis takes only the clock period from the constraints (ABC_CLOCK_PERIOD_IN_PS), so the
# floorplan starts from the current SDC, and a constraint change reruns the flow from here
$(flow_stamps)/floorplan.done: $(flow_stamps)/floorplan.digest
	$(FLOW_ORFS) clean_floorplan
	cp $(FLOW_SDC) $(flow_results)/1_synth.sdc
	$(FLOW_ORFS) do-floorplan
	touch $@

# Global placement alone, with scan stitched: what CI runs
place-global: $(flow_stamps)/place_global.done

$(flow_stamps)/place_global.done: $(flow_stamps)/place.digest
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-3_1_place_gp_skip_io
	$(FLOW_ORFS) do-3_2_place_iop
	$(FLOW_ORFS) do-3_3_place_gp
	touch $@

# Global placement legalized after the domain step, without timing repair: what CI checks
.PHONY: place-legal
place-legal: $(flow_stamps)/place_legal.done

$(flow_stamps)/place_legal.done: $(flow_stamps)/place_global.done flow/place_legal.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/place_legal.tcl) RUN_LOG_NAME_STEM=3_3_place_legal
	touch $@

# Placement, then timing repair with ideal clocks; the repaired database is the placed one
$(flow_stamps)/place.done: $(flow_stamps)/place.digest
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-place
	$(FLOW_ORFS) do-3_6_place_repair_timing
	cp $(flow_results)/3_6_place_repair_timing.odb $(flow_results)/3_place.odb
	rm -f $(flow_stamps)/place_global.done $(flow_stamps)/place_legal.done
	touch $@

# Synthesis of rtl/ as it stands, mend included, for sign-off's equivalence check of the layout
# (files.synth). Its stamp follows the same content digest as the flow's synthesis.
RESYNTH_BUILD ?= build/resynth
resynth_stamps = $(RESYNTH_BUILD)/stamps
resynth_rtl = $(sort $(wildcard rtl/*.sv))
resynth_inputs = $(resynth_rtl) flow/config.mk flow/synth.mk flow/setup.tcl

.PHONY: resynth
resynth: $(resynth_stamps)/synth.done

$(resynth_stamps)/synth.digest: flow-always
	@mkdir -p $(@D)
	@{ md5sum $(resynth_inputs) && echo '$(resynth_rtl) | $(FLOW_DONT_USE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "resynth: inputs changed"; fi

$(resynth_stamps)/synth.done: $(resynth_stamps)/synth.digest
	$(subst WORK_HOME=$(flow_work),WORK_HOME=$(abspath $(RESYNTH_BUILD)),$(subst VERILOG_FILES="$(abspath $(FLOW_RTL))",VERILOG_FILES="$(abspath $(resynth_rtl))",$(FLOW_ORFS))) clean_synth
	$(subst WORK_HOME=$(flow_work),WORK_HOME=$(abspath $(RESYNTH_BUILD)),$(subst VERILOG_FILES="$(abspath $(FLOW_RTL))",VERILOG_FILES="$(abspath $(resynth_rtl))",$(FLOW_ORFS))) synth
	touch $@

cts: $(flow_stamps)/cts.done
grt: $(flow_stamps)/grt.done
route: $(flow_stamps)/route.done
finish: $(flow_stamps)/finish.done

$(flow_stamps)/cts.digest: $(flow_stamps)/place.done flow-always
	$(call flow_digest,$(flow_cts_inputs))

$(flow_stamps)/route.digest: $(flow_stamps)/cts.done flow-always
	$(call flow_digest,$(flow_route_inputs))

$(flow_stamps)/finish.digest: $(flow_stamps)/route.done flow-always
	$(call flow_digest,$(flow_finish_inputs))

$(flow_stamps)/cts.done: $(flow_stamps)/cts.digest
	$(FLOW_ORFS_LATE) clean_cts
	$(FLOW_ORFS_LATE) do-cts
	touch $@

# Global route with its repair, and detailed route, each with a stamp, so that a stopped detailed
# route starts again from the repaired global route
$(flow_stamps)/grt.done: $(flow_stamps)/route.digest
	$(FLOW_ORFS_LATE) clean_route
	$(FLOW_ORFS_LATE) do-5_1_grt
	touch $@

$(flow_stamps)/route.done: $(flow_stamps)/grt.done
	$(FLOW_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Timing ECO on the routed database: repair, global route of the changed nets and detailed route
# from guides; its filled database is kept as 7_eco_filled for the threshold-voltage stage
eco: $(flow_stamps)/eco.done

$(flow_stamps)/eco.digest: $(flow_stamps)/finish.done flow-always
	$(call flow_digest,$(flow_eco_inputs))

# The repair and its global route have a stamp of their own, so that a stopped detailed route starts
# again from the ECO's global route, and the detailed route can wait for a free machine
eco-grt: $(flow_stamps)/eco_grt.done

$(flow_stamps)/eco_grt.done: $(flow_stamps)/eco.digest $(flow_stamps)/finish.done
	$(FLOW_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco
	$(FLOW_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=7_eco_route
	touch $@

$(flow_stamps)/eco.done: $(flow_stamps)/eco_grt.done
	$(FLOW_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_detail.tcl) RUN_LOG_NAME_STEM=7_eco_detail
	cp $(flow_results)/6_1_fill.odb $(flow_results)/7_eco_filled.odb
	cp $(flow_results)/6_1_fill.sdc $(flow_results)/7_eco_filled.sdc
	touch $@

# Threshold-voltage ECO on the ECO's routed database: cells swapped to their SLVT twins, with no wire
# changed; its database replaces the filled one, and the final report and GDS are made from it
vt: $(flow_stamps)/vt.done

$(flow_stamps)/vt.digest: $(flow_stamps)/eco.done flow-always
	$(call flow_digest,$(flow_vt_inputs))

$(flow_stamps)/vt.done: $(flow_stamps)/vt.digest $(flow_stamps)/eco.done
	$(FLOW_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_vt_extract.tcl) RUN_LOG_NAME_STEM=8_eco_vt_extract
	$(FLOW_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_vt.tcl) RUN_LOG_NAME_STEM=8_eco_vt
	$(FLOW_ORFS_ROUTE) do-6_report
	$(FLOW_ORFS_ROUTE) do-gds
	touch $@

$(flow_stamps)/finish.done: $(flow_stamps)/finish.digest
	$(FLOW_ORFS_ROUTE) clean_finish
	$(FLOW_ORFS_ROUTE) do-finish
	$(FLOW_ORFS_ROUTE) do-gds
	cp $(flow_results)/6_final.odb $(flow_results)/6_final_routed.odb
	cp $(flow_results)/6_final.sdc $(flow_results)/6_final_routed.sdc
	touch $@

# Hold the placed database to the floorplan and scan settings
.PHONY: check-floorplan
FLOORPLAN_DATABASE ?= $(flow_results)/3_place.odb

check-floorplan:
	python3 scripts/check_floorplan.py --db $(FLOORPLAN_DATABASE)

# Feed points of the supplies at the bumps, for sign-off's drop analysis
.PHONY: power-sources
power-sources: $(flow_stamps)/floorplan.done
	MTP_SOURCES_DATABASE=$(flow_results)/2_floorplan.odb MTP_SOURCES_FILE=signoff/mtp.sources.toml \
	  MTP_FLOW=$(CURDIR)/flow openroad -exit -no_splash flow/power_sources.tcl

# The floorplan check must fail on each bad case in tests/cases
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	@for case in tests/cases/floorplan_*.json; do \
	  if python3 scripts/check_floorplan.py --db $(FLOORPLAN_DATABASE) --case $$case > build/check_floorplan_case.log 2>&1; then \
	    echo "check-floorplan-selftest: FAIL, $$case passed"; exit 1; \
	  else \
	    echo "check-floorplan-selftest: $$case fails as it must:"; grep '^FAIL' build/check_floorplan_case.log | grep -v pending; \
	  fi; \
	done
