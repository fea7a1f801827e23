# ECO 2 on release 1.3: every scan_out held low in func mode by a spare AND
# function gated by test_mode, in metal only, on release 1.3's final
# database in a folder of its own
ECO2_DIR     := build/eco2/flow
ECO2_REPORTS := $(ECO2_DIR)/reports
ECO2_LOGS    := $(ECO2_DIR)/logs
ECO2_ENV     := FLOW_DIR=$(ECO2_DIR) REPORT_DIR=$(ECO2_REPORTS) LOG_DIR=$(ECO2_LOGS)
export ECO2_START_DB := $(ECO_DIR)/6_final.odb

# Spare functions that make the AND, as function:chain_pin:gate_pin; the
# other inputs of AO22 and OA21 stay on the tie net
export SCAN_GATE_SIGNAL := test_mode
export SCAN_GATE_FUNCTIONS := and2:A:B ao22:A1:A2 oa21:A1:B
export SCAN_GATE_REACH_UM := 60
# The gates use spares of at most this many groups (one tie net each)
export SCAN_GATE_GROUPS := 7
export SCAN_GATE_ROUTE_ITERATIONS := 10
export SCAN_GATE_REPAIR_ROUNDS := 3
export SCAN_GATE_REPAIR_MARGIN_UM := 0.02
export SCAN_GATE_RESTARTS := 2
SCAN_GATE_SETTINGS := SCAN_CHAINS SCAN_GATE_SIGNAL SCAN_GATE_FUNCTIONS SCAN_GATE_REACH_UM SCAN_GATE_GROUPS SCAN_GATE_ROUTE_ITERATIONS SIGNAL_LAYERS TRUNK_LAYERS ROUTE_ADJUSTMENTS

define eco2_openroad
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	$(ECO2_ENV) $(3) $(OPENROAD) $(1) 2>&1 | tee $(ECO2_LOGS)/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

define eco2_hash
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	@$(STAMP) $@ $(1) -- $(foreach v,$(2),$(v)=$($(v)))
endef

.PHONY: eco2 eco2-gds eco2-handoff eco2-check-skew eco2-scan-flush eco2-four-state eco2-vt-share \
  eco2-check-floorplan eco2-check-handoff eco2-figures eco2-scan-out-paths eco2-image

eco2: $(ECO2_DIR)/6_final.odb

# Scan gates, changed nets routed
$(ECO2_DIR)/4_scan_gates.hash: FORCE $(ECO2_START_DB)
	$(call eco2_hash,$(ECO2_START_DB) $(LOAD) flow/scripts/eco2_1_scan_gates.tcl flow/scripts/eco2_procs.tcl flow/scripts/eco1_procs.tcl flow/scripts/net_procs.tcl,$(SCAN_GATE_SETTINGS))

$(ECO2_DIR)/4_scan_gates.odb: $(ECO2_DIR)/4_scan_gates.hash
	$(call eco2_openroad,flow/scripts/eco2_1_scan_gates.tcl,eco2_1_scan_gates)

# The router's checker on the result in a session of its own. A marker on a
# changed net sends the nets through a repair route around every marker so
# far, up to SCAN_GATE_REPAIR_ROUNDS times. Markers left after the last round
# on the cells of spares start the stage again, up to SCAN_GATE_RESTARTS
# times, with those spares left out of the choice (run F23: a test_mode pin
# and the tie pin beside it on one OA21 kept their marker through three
# rounds). The clean database takes the name that the final stage reads.
$(ECO2_DIR)/5_route.hash: FORCE $(ECO2_DIR)/4_scan_gates.odb
	$(call eco2_hash,$(ECO2_DIR)/4_scan_gates.odb $(ECO2_DIR)/4_scan_gates_nets.txt $(ECO2_START_DB) $(LOAD) flow/scripts/eco2_1_scan_gates.tcl flow/scripts/eco2_2_check.tcl flow/scripts/eco2_3_repair.tcl flow/scripts/eco2_procs.tcl flow/scripts/eco1_procs.tcl flow/scripts/net_procs.tcl,$(SCAN_GATE_SETTINGS) SCAN_GATE_REPAIR_ROUNDS SCAN_GATE_REPAIR_MARGIN_UM SCAN_GATE_RESTARTS)

$(ECO2_DIR)/5_route.odb: $(ECO2_DIR)/5_route.hash
	rm -f $@ $(ECO2_DIR)/4_excluded_spares.txt $(ECO2_DIR)/4_marker_spares.txt
	for attempt in $$(seq 0 $(SCAN_GATE_RESTARTS)); do \
	  if [ $$attempt -eq 0 ]; then \
	    cp $(ECO2_DIR)/4_scan_gates.odb $(ECO2_DIR)/4_repair.odb; \
	    cp $(ECO2_DIR)/4_scan_gates_nets.txt $(ECO2_DIR)/4_repair_nets.txt; \
	  else \
	    [ -s $(ECO2_DIR)/4_marker_spares.txt ] || { echo "markers on changed nets away from any spare"; exit 1; }; \
	    cat $(ECO2_DIR)/4_marker_spares.txt >> $(ECO2_DIR)/4_excluded_spares.txt; \
	    $(ECO2_ENV) SCAN_GATE_EXCLUDED=$(ECO2_DIR)/4_excluded_spares.txt SCAN_GATE_OUTPUT=4_restart \
	      $(OPENROAD) flow/scripts/eco2_1_scan_gates.tcl > $(ECO2_LOGS)/eco2_1_scan_gates_$$attempt.log 2>&1 || \
	      { tail -5 $(ECO2_LOGS)/eco2_1_scan_gates_$$attempt.log; exit 1; }; \
	    grep "^Scan gates" $(ECO2_LOGS)/eco2_1_scan_gates_$$attempt.log; \
	    cp $(ECO2_DIR)/4_restart.odb $(ECO2_DIR)/4_repair.odb; \
	    cp $(ECO2_DIR)/4_restart_nets.txt $(ECO2_DIR)/4_repair_nets.txt; \
	  fi; \
	  rm -f $(ECO2_DIR)/4_repair_markers.txt; \
	  for round in $$(seq 0 $(SCAN_GATE_REPAIR_ROUNDS)); do \
	    log=$(ECO2_LOGS)/eco2_2_check_$${attempt}_$$round.log; \
	    $(ECO2_ENV) $(OPENROAD) flow/scripts/eco2_2_check.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "^Scan gates" $$log; \
	    [ -f $@ ] && exit 0; \
	    [ $$round -lt $(SCAN_GATE_REPAIR_ROUNDS) ] || break; \
	    log=$(ECO2_LOGS)/eco2_3_repair_$${attempt}_$$round.log; \
	    $(ECO2_ENV) $(OPENROAD) flow/scripts/eco2_3_repair.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  done; \
	done; \
	echo "markers on changed nets after $(SCAN_GATE_RESTARTS) restarts of $(SCAN_GATE_REPAIR_ROUNDS) repair routes"; exit 1

# Final database and GDS by release 1.2's scripts
$(ECO2_DIR)/6_final.hash: FORCE $(ECO2_DIR)/5_route.odb
	$(call eco2_hash,$(ECO2_DIR)/5_route.odb $(SDC_FILES) $(LOAD) flow/scripts/6_1_final.tcl,RCX_RULES CORNERS)

$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/6_final.hash
	$(call eco2_openroad,flow/scripts/6_1_final.tcl,6_1_final)

# GDS and hand-off views by release 1.2's rules
ECO2_HANDOFF := $(ECO2_DIR)/handoff
$(eval $(call handoff_rules,$(ECO2_DIR),$(ECO2_HANDOFF),$(ECO2_REPORTS),$(ECO2_LOGS)))

eco2-gds: $(ECO2_DIR)/6_final.gds

eco2-handoff: $(call handoff_views,$(ECO2_HANDOFF))

# Project checks on the ECO's database, as on release 1.2's
eco2-check-skew: $(ECO2_DIR)/6_final.odb
	$(MAKE) check-skew SKEW_DB=$(ECO2_DIR)/6_final.odb REPORT_DIR=$(ECO2_REPORTS) LOG_DIR=$(ECO2_LOGS)

eco2-scan-flush: $(ECO2_DIR)/6_final.odb
	CHAIN_DB=$< CHAIN_REPORT=$(ECO2_REPORTS)/scan_chains_final.txt $(OPENROAD) scripts/scan_chains.tcl
	scripts/scan_flush.sh $(ECO2_DIR)/6_final.v $(ECO2_REPORTS)/scan_chains_final.txt --scan-out-zero

# Four-state reset with every scan_out among the bench's control outputs
# (the patch in eco/, on a copy of the bench), on the RTL, the synthesized
# netlist and the ECO's final netlist
FOUR_STATE_PATCH := eco/four_state_scan_out.patch
eco2-four-state: $(ECO2_DIR)/6_final.odb $(FLOW_DIR)/1_synth.v
	scripts/four_state_reset.sh --rtl --patch $(FOUR_STATE_PATCH) --work build/eco2/four_state/rtl
	scripts/four_state_reset.sh --netlist $(FLOW_DIR)/1_synth.v --patch $(FOUR_STATE_PATCH) --work build/eco2/four_state/synth
	scripts/four_state_reset.sh --netlist $(ECO2_DIR)/6_final.v --patch $(FOUR_STATE_PATCH) --work build/eco2/four_state/final

eco2-vt-share: $(ECO2_DIR)/6_final.odb
	$(PYTHON) scripts/vt_share.py $(ECO2_DIR)/6_final.v

eco2-check-floorplan: $(ECO2_DIR)/6_final.odb
	CHECK_DB=$< CHECK_STAGE=detailed $(OPENROAD) scripts/check_floorplan.tcl

# The hand-off read back as release 1.2's; the scan outputs are constant in
# func mode, so its model must give them no arc
eco2-check-handoff: eco2-handoff
	$(ECO2_ENV) HANDOFF_DIR=$(ECO2_HANDOFF) READ_CONSTANT_OUTPUTS='scan_out*' $(PYTHON_EXE) scripts/read_back.py $(ECO2_HANDOFF)

eco2-image: $(ECO2_DIR)/6_final.odb
	$(MAKE) image IMAGE_DB=$< REPORT_DIR=$(ECO2_REPORTS)

# Spare and decap figures as for ECO 1, with the spares that this ECO uses
eco2-figures: $(ECO2_DIR)/6_final.odb
	FIGURES_DB=$< SPARE_USED_REPORT=$(ECO2_REPORTS)/eco2_1_scan_gates.txt $(OPENROAD) scripts/eco_figures.tcl

# Shift-mode paths to every scan output at each corner, before the ECO (its
# start) and after it
eco2-scan-out-paths: $(ECO2_DIR)/6_final.odb
	@: > $(ECO2_REPORTS)/scan_out_paths.txt
	for database in $(ECO2_START_DB) $(ECO2_DIR)/6_final.odb; do \
	  for corner in $(CORNERS); do \
	    set -o pipefail; PATHS_DB=$$database CORNER=$$corner $(OPENROAD) scripts/scan_out_paths.tcl | \
	      sed -n '/^scan_out_paths:/,$$p' | tee -a $(ECO2_REPORTS)/scan_out_paths.txt || exit 1; \
	  done; \
	done
