# Flow of the 1.25 GHz grade (jdc_1250)
include flow/settings_1250.mk

GRADE_REPORTS := $(GRADE_DIR)/reports
GRADE_LOGS    := $(GRADE_DIR)/logs
GRADE_HANDOFF := $(GRADE_DIR)/handoff
$(GRADE_DIR)/%: export FLOW_DIR    := $(GRADE_DIR)
$(GRADE_DIR)/%: export REPORT_DIR  := $(GRADE_REPORTS)
$(GRADE_DIR)/%: export LOG_DIR     := $(GRADE_LOGS)
$(GRADE_DIR)/%: export HANDOFF_DIR := $(GRADE_HANDOFF)
GRADE_ENV := FLOW_DIR=$(GRADE_DIR) REPORT_DIR=$(GRADE_REPORTS) LOG_DIR=$(GRADE_LOGS) HANDOFF_DIR=$(GRADE_HANDOFF) SDC_FUNC=$(GRADE_SDC_FUNC)

.PHONY: grade grade-synth grade-floorplan grade-place grade-cts grade-route grade-gds grade-handoff \
  grade-ci-flow grade-check-skew grade-scan-flush grade-four-state grade-vt-share grade-check-floorplan \
  grade-check-handoff grade-figures grade-image

grade: $(GRADE_DIR)/6_final.odb

# Synthesis with the grade's define
grade-synth: $(GRADE_DIR)/1_synth.v $(GRADE_REPORTS)/1_synth_timing.txt

$(GRADE_DIR)/1_synth.hash: FORCE $(MACRO_LIBS)
	$(call stage_hash,$(GRADE_RTL_FILES) $(MACRO_LIBS) flow/scripts/1_synth.tcl $(ABC_SCRIPT),$(SYNTH_SETTINGS) RTL_FILES)

$(GRADE_DIR)/1_synth.v: $(GRADE_DIR)/1_synth.hash
	yosys -c flow/scripts/1_synth.tcl -l $(GRADE_LOGS)/1_synth.log > /dev/null

$(GRADE_REPORTS)/1_synth_timing.txt: $(GRADE_DIR)/1_synth.v $(GRADE_SDC_FILES) flow/scripts/1_synth_report.tcl
	$(call run_openroad,flow/scripts/1_synth_report.tcl,1_synth_report)
	$(PYTHON) scripts/vt_share.py $< | tee $(GRADE_REPORTS)/1_synth_vt.txt

# Floorplan and power grid as release 1.2's
grade-floorplan: $(GRADE_DIR)/2_floorplan.odb

$(GRADE_DIR)/2_1_floorplan.hash: FORCE $(GRADE_DIR)/1_synth.v
	$(call stage_hash,$(GRADE_DIR)/1_synth.v $(MACRO_LIBS) $(GRADE_SDC_FILES) $(LOAD) flow/scripts/2_1_floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(GRADE_DIR)/2_1_floorplan.odb: $(GRADE_DIR)/2_1_floorplan.hash
	$(call run_openroad,flow/scripts/2_1_floorplan.tcl,2_1_floorplan)

$(GRADE_DIR)/2_floorplan.hash: FORCE $(GRADE_DIR)/2_1_floorplan.odb
	$(call stage_hash,$(GRADE_DIR)/2_1_floorplan.odb $(LOAD) flow/scripts/2_2_pdn.tcl,$(PDN_SETTINGS))

$(GRADE_DIR)/2_floorplan.odb: $(GRADE_DIR)/2_floorplan.hash
	$(call run_openroad,flow/scripts/2_2_pdn.tcl,2_2_pdn)

# Scan flops, then the scan output gates. Release 1.2's stage scripts read
# and write fixed names in their folder, so where a grade stage follows one,
# that stage's database is moved to a name of its own and the grade stage
# writes the name that the next stage reads.
grade-place: $(GRADE_DIR)/3_place.odb

$(GRADE_DIR)/3_1_1_scan.hash: FORCE $(GRADE_DIR)/2_floorplan.odb
	$(call stage_hash,$(GRADE_DIR)/2_floorplan.odb $(LOAD) flow/scripts/3_1_scan.tcl,SCAN_CHAINS)

$(GRADE_DIR)/3_1_1_scan.odb: $(GRADE_DIR)/3_1_1_scan.hash
	$(call run_openroad,flow/scripts/3_1_scan.tcl,3_1_scan)
	mv $(GRADE_DIR)/3_1_scan.odb $@

$(GRADE_DIR)/3_1_2_scan_gates.hash: FORCE $(GRADE_DIR)/3_1_1_scan.odb
	$(call stage_hash,$(GRADE_DIR)/3_1_1_scan.odb $(LOAD) flow/scripts/grade_1_scan_gates.tcl flow/scripts/net_procs.tcl,$(GRADE_SCAN_GATE_SETTINGS))

$(GRADE_DIR)/3_1_scan.odb: $(GRADE_DIR)/3_1_2_scan_gates.hash
	$(call run_openroad,flow/scripts/grade_1_scan_gates.tcl,grade_1_scan_gates)

# Global placement with the chains stitched, detailed placement with repair,
# then the spare groups
$(GRADE_DIR)/3_2_global_place.hash: FORCE $(GRADE_DIR)/3_1_scan.odb
	$(call stage_hash,$(GRADE_DIR)/3_1_scan.odb $(GRADE_SDC_FILES) $(LOAD) flow/scripts/3_2_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_procs.tcl flow/scripts/net_procs.tcl,$(PLACE_SETTINGS))

$(GRADE_DIR)/3_2_global_place.odb: $(GRADE_DIR)/3_2_global_place.hash
	$(call run_openroad,flow/scripts/3_2_global_place.tcl,3_2_global_place)

$(GRADE_DIR)/3_3_detail_place.hash: FORCE $(GRADE_DIR)/3_2_global_place.odb
	$(call stage_hash,$(GRADE_DIR)/3_2_global_place.odb $(GRADE_SDC_FILES) $(LOAD) flow/scripts/3_3_detail_place.tcl,$(PLACE_SETTINGS))

$(GRADE_DIR)/3_3_detail_place.odb: $(GRADE_DIR)/3_3_detail_place.hash
	$(call run_openroad,flow/scripts/3_3_detail_place.tcl,3_3_detail_place)
	mv $(GRADE_DIR)/3_place.odb $@

$(GRADE_DIR)/3_4_spares.hash: FORCE $(GRADE_DIR)/3_3_detail_place.odb
	$(call stage_hash,$(GRADE_DIR)/3_3_detail_place.odb $(LOAD) flow/scripts/grade_2_spares.tcl flow/scripts/grade_procs.tcl flow/scripts/eco1_procs.tcl,$(GRADE_SPARE_SETTINGS))

$(GRADE_DIR)/3_place.odb: $(GRADE_DIR)/3_4_spares.hash
	$(call run_openroad,flow/scripts/grade_2_spares.tcl,grade_2_spares)

# Clock tree and its repair, then the spare flops
grade-cts: $(GRADE_DIR)/4_cts.odb

$(GRADE_DIR)/4_1_cts.hash: FORCE $(GRADE_DIR)/3_place.odb
	$(call stage_hash,$(GRADE_DIR)/3_place.odb $(GRADE_SDC_FILES) $(LOAD) flow/scripts/4_1_cts.tcl flow/scripts/net_procs.tcl,$(CTS_SETTINGS))

$(GRADE_DIR)/4_1_cts.odb: $(GRADE_DIR)/4_1_cts.hash
	$(call run_openroad,flow/scripts/4_1_cts.tcl,4_1_cts)

$(GRADE_DIR)/4_2_cts_repair.hash: FORCE $(GRADE_DIR)/4_1_cts.odb
	$(call stage_hash,$(GRADE_DIR)/4_1_cts.odb $(GRADE_SDC_FILES) $(LOAD) $(REPAIR_SDC) flow/scripts/4_2_cts_repair.tcl flow/scripts/scan_restitch.tcl flow/scripts/scan_procs.tcl flow/scripts/net_procs.tcl scripts/scan_trace.tcl,$(CTS_SETTINGS) SCAN_CHAINS)

$(GRADE_DIR)/4_2_cts_repair.odb: $(GRADE_DIR)/4_2_cts_repair.hash
	$(call run_openroad,flow/scripts/4_2_cts_repair.tcl,4_2_cts_repair)
	mv $(GRADE_DIR)/4_cts.odb $@

$(GRADE_DIR)/4_3_spare_flops.hash: FORCE $(GRADE_DIR)/4_2_cts_repair.odb
	$(call stage_hash,$(GRADE_DIR)/4_2_cts_repair.odb $(GRADE_DIR)/3_4_spare_flops.txt $(LOAD) flow/scripts/grade_3_spare_flops.tcl)

$(GRADE_DIR)/4_cts.odb: $(GRADE_DIR)/4_3_spare_flops.hash
	$(call run_openroad,flow/scripts/grade_3_spare_flops.tcl,grade_3_spare_flops)

# Global route, decap fill, detailed route, the timing ECO and fill
grade-route: $(GRADE_DIR)/5_route.odb

$(GRADE_DIR)/5_1_1_global_route.hash: FORCE $(GRADE_DIR)/4_cts.odb
	$(call stage_hash,$(GRADE_DIR)/4_cts.odb $(GRADE_SDC_FILES) $(LOAD) $(REPAIR_SDC) flow/scripts/5_1_global_route.tcl,$(ROUTE_SETTINGS))

$(GRADE_DIR)/5_1_1_global_route.odb: $(GRADE_DIR)/5_1_1_global_route.hash
	$(call run_openroad,flow/scripts/5_1_global_route.tcl,5_1_global_route)
	mv $(GRADE_DIR)/5_1_global_route.odb $@

$(GRADE_DIR)/5_1_2_decap.hash: FORCE $(GRADE_DIR)/5_1_1_global_route.odb
	$(call stage_hash,$(GRADE_DIR)/5_1_1_global_route.odb $(LOAD) flow/scripts/grade_4_decap.tcl flow/scripts/grade_procs.tcl,$(GRADE_DECAP_SETTINGS))

$(GRADE_DIR)/5_1_global_route.odb: $(GRADE_DIR)/5_1_2_decap.hash
	$(call run_openroad,flow/scripts/grade_4_decap.tcl,grade_4_decap)

$(GRADE_DIR)/5_2_detail_route.hash: FORCE $(GRADE_DIR)/5_1_global_route.odb
	$(call stage_hash,$(GRADE_DIR)/5_1_global_route.odb $(LOAD) flow/scripts/5_2_detail_route.tcl,$(ROUTE_SETTINGS))

$(GRADE_DIR)/5_2_detail_route.odb: $(GRADE_DIR)/5_2_detail_route.hash
	$(call run_openroad,flow/scripts/5_2_detail_route.tcl,5_2_detail_route)

$(GRADE_DIR)/5_3_eco.hash: FORCE $(GRADE_DIR)/5_2_detail_route.odb
	$(call stage_hash,$(GRADE_DIR)/5_2_detail_route.odb $(GRADE_SDC_FILES) $(LOAD) $(REPAIR_SDC) flow/scripts/5_3_eco.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_trim.tcl flow/scripts/net_procs.tcl flow/scripts/5_3_eco_apply.tcl flow/scripts/5_3_eco_hold.tcl flow/scripts/5_3_eco_slew.tcl flow/scripts/5_3_eco_clock_slew.tcl flow/scripts/slew_swap.tcl flow/scripts/5_3_eco_buffers.tcl flow/scripts/5_3_eco_route.tcl flow/scripts/5_3_eco_report.tcl,$(ECO_SETTINGS))

$(GRADE_DIR)/5_3_eco.odb: $(GRADE_DIR)/5_3_eco.hash
	$(call run_openroad,flow/scripts/5_3_eco.tcl,5_3_eco)

$(GRADE_DIR)/5_route.hash: FORCE $(GRADE_DIR)/5_3_eco.odb
	$(call stage_hash,$(GRADE_DIR)/5_3_eco.odb $(LOAD) flow/scripts/5_4_fill.tcl,FILL_CELLS)

$(GRADE_DIR)/5_route.odb: $(GRADE_DIR)/5_route.hash
	$(call run_openroad,flow/scripts/5_4_fill.tcl,5_4_fill)

# Final database, GDS and hand-off views by release 1.2's scripts and rules
$(GRADE_DIR)/6_final.hash: FORCE $(GRADE_DIR)/5_route.odb
	$(call stage_hash,$(GRADE_DIR)/5_route.odb $(GRADE_SDC_FILES) $(LOAD) flow/scripts/6_1_final.tcl,RCX_RULES CORNERS)

$(GRADE_DIR)/6_final.odb: $(GRADE_DIR)/6_final.hash
	$(call run_openroad,flow/scripts/6_1_final.tcl,6_1_final)

$(eval $(call handoff_rules,$(GRADE_DIR),$(GRADE_HANDOFF),$(GRADE_REPORTS),$(GRADE_LOGS)))

grade-gds: $(GRADE_DIR)/6_final.gds

grade-handoff: $(call handoff_views,$(GRADE_HANDOFF))

# CI: the flow through global placement with release 1.2's checks, under the
# grade's constraints, and sign-off's early run on the placed database
grade-ci-flow: $(GRADE_DIR)/3_2_global_place.odb
	$(GRADE_ENV) CHECK_DB=$< CHECK_MODE=func $(OPENROAD) scripts/check_flow.tcl
	$(GRADE_ENV) CHECK_DB=$< CHECK_MODE=shift $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$(GRADE_DIR)/3_1_scan.odb CHECK_STAGE=floorplan CHECK_START_UTILIZATION=$(GRADE_START_UTILIZATION) $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$< CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/jdc_1250.toml --early $<

# Project checks on the grade's database, as on the ECOs'
grade-check-skew: $(GRADE_DIR)/6_final.odb
	$(MAKE) check-skew SKEW_DB=$< REPORT_DIR=$(GRADE_REPORTS) LOG_DIR=$(GRADE_LOGS) SDC_FUNC=$(GRADE_SDC_FUNC)

grade-scan-flush: $(GRADE_DIR)/6_final.odb
	CHAIN_DB=$< CHAIN_REPORT=$(GRADE_REPORTS)/scan_chains_final.txt $(OPENROAD) scripts/scan_chains.tcl
	scripts/scan_flush.sh $(GRADE_DIR)/6_final.v $(GRADE_REPORTS)/scan_chains_final.txt --scan-out-zero

# Four-state reset with every scan_out among the control outputs, on the
# grade's RTL with its define, its synthesized netlist and its final netlist
grade-four-state: $(GRADE_DIR)/6_final.odb $(GRADE_DIR)/1_synth.v
	scripts/four_state_reset.sh --rtl --design $(GRADE_DESIGN) --patch $(FOUR_STATE_PATCH) --work build/grade/four_state/rtl
	scripts/four_state_reset.sh --netlist $(GRADE_DIR)/1_synth.v --patch $(FOUR_STATE_PATCH) --work build/grade/four_state/synth
	scripts/four_state_reset.sh --netlist $(GRADE_DIR)/6_final.v --patch $(FOUR_STATE_PATCH) --work build/grade/four_state/final

grade-vt-share: $(GRADE_DIR)/6_final.odb
	$(PYTHON) scripts/vt_share.py $(GRADE_DIR)/6_final.v

# The starting utilization is reported, not held to 54%
grade-check-floorplan: $(GRADE_DIR)/3_1_scan.odb $(GRADE_DIR)/6_final.odb
	CHECK_DB=$(GRADE_DIR)/3_1_scan.odb CHECK_STAGE=floorplan CHECK_START_UTILIZATION=$(GRADE_START_UTILIZATION) $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(GRADE_DIR)/6_final.odb CHECK_STAGE=detailed $(OPENROAD) scripts/check_floorplan.tcl

grade-check-handoff: grade-handoff
	$(GRADE_ENV) READ_CONSTANT_OUTPUTS='scan_out*' $(PYTHON_EXE) scripts/read_back.py $(GRADE_HANDOFF)

grade-figures: $(GRADE_DIR)/6_final.odb
	FIGURES_DB=$< $(OPENROAD) scripts/eco_figures.tcl

grade-image: $(GRADE_DIR)/6_final.odb
	$(MAKE) image IMAGE_DB=$< REPORT_DIR=$(GRADE_REPORTS)
