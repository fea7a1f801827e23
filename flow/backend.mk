# Back end of the jdc flow: clock tree, routing, final views and their checks

# Clock tree: a trunk of strong SLVT buffers from the corner pin, an SLVT
# BUFx12f tree with the clock gates at its root, sized up from the RTL's
# ICGx1, and every branch from the root brought to CTS_BALANCE_BAND_PS under
# the slowest one's latest sink by delay buffers (CTS_DELAY_PS each at SS)
export TT_LIBS         := $(foreach vt,LVT SLVT RVT,$(call cell_libs,$(vt),TT))
export TRUNK_BUFFER    := BUFx16f_ASAP7_75t_SL
export TRUNK_ROOT_BUFFER := BUFx24_ASAP7_75t_SL
export TRUNK_SPACING   := 115
export TRUNK_WIDTH_UM  := 0.16
export TRUNK_SPACING_UM := 0.072
# Clock wire values for building and balancing the tree, per um of routed
# length, in kohm and fF: the upper nets of run F6's routed tree (126 nets
# over 20 um) read 20.5 ohm/um and 0.158 fF/um in its SS extraction, where
# M6's own values are 11.9 ohm/um and 0.176 fF/um
export CTS_WIRE_RES    := 0.0205
export CTS_WIRE_CAP    := 0.158
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 50
export CTS_LEAF_PATCH_UM := 25
export CTS_BUFFERS     := BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_GATE        := ICGx5_ASAP7_75t_SL
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_SL
export CTS_DELAY_PS    := 15
export CTS_BALANCE_BAND_PS := 30
# Inner clock nets over CTS_NET_SPAN_UM of half perimeter are cut by copies
# of their driver into groups of at most CTS_GROUP_SPAN_UM, in up to
# CTS_CUT_PASSES passes up the tree (trial K3 needed five)
export CTS_NET_SPAN_UM := 100
export CTS_GROUP_SPAN_UM := 80
export CTS_CUT_PASSES := 6
export CTS_LATE_LEAF_PS := 35
export HOLD_MARGIN_PS  := 15
# Hold repair times the ports by the repair constraints' mean arrival, or
# with 1 against the func SDC's reference register (repair_constraints.tcl)
export HOLD_AT_REFERENCE := 0
export PORT_INPUT_BUFFER := BUFx2_ASAP7_75t_L
# Slew and capacitance are repaired to 80% of their limits, since routing
# adds to the estimates
export SLEW_MARGIN_PERCENT := 20
export HOLD_CELLS      := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_BUFFER_PERCENT := 20
# Repair after the tree is bounded: sizing, Vt swaps and buffer removal on a
# share of the failing endpoints, a few passes each
export SETUP_MOVES        := unbuffer,vt_swap,sizeup
export REPAIR_TNS_PERCENT := 20
export REPAIR_PASSES      := 10
CTS_SETTINGS := CTS_BALANCE_BAND_PS CTS_NET_SPAN_UM CTS_GROUP_SPAN_UM CTS_CUT_PASSES CTS_WIRE_RES CTS_WIRE_CAP PORT_INPUT_BUFFER SLEW_MARGIN_PERCENT CTS_GATE CTS_DELAY_BUFFER CTS_DELAY_PS CTS_LATE_LEAF_PS TRUNK_LAYERS TRUNK_BUFFER TRUNK_ROOT_BUFFER TRUNK_SPACING TRUNK_WIDTH_UM TRUNK_SPACING_UM CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_PATCH_UM CTS_BUFFERS CTS_ROOT_BUFFER SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_AT_REFERENCE HOLD_CELLS HOLD_BUFFER_PERCENT SETUP_MOVES REPAIR_TNS_PERCENT REPAIR_PASSES DONT_USE

# Routing: signals on M2 to M7 with M1 for pin access, clock nets on M6 and
# M7, M8 and M9 left to the grid. Timing repair at global route is off by
# default (ROUTE_TIMING_REPAIR=1 turns it on).
export TRUNK_LAYERS       := M6-M7
export ROUTE_ADJUSTMENTS  := M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25 M7 0.25
export ROUTE_ITERATIONS   := 64
# Fillers of every Vt, since a gap takes the implant of the cells beside it
export FILL_CELLS         := $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export ROUTE_TIMING_REPAIR ?= 0
# The ECO after detailed routing swaps Vt for setup and slew, in place. Its
# slew bound is 10% under the libraries' 320 ps limit at SS.
export ECO_SLEW_PS := 288
# Clock-pin slew at TT: a tree buffer that drives a register clock pin over
# 95% of the 60 ps limit takes the next drive of its family
export CLOCK_SLEW_TT_PS := 57
# A driver over that bound by more than CLOCK_SLEW_SPLIT_PS is split in two
# in place of a larger drive
export CLOCK_SLEW_SPLIT_PS := 5
# A signal net that stays over ECO_SLEW_PS with an SLVT driver gets a buffer
# of this master at its loads
export ECO_SLOW_NET_BUFFER := BUFx12f_ASAP7_75t_SL
# Hold left after routing is met by slower Vt where setup allows, then by
# delay cells up to ECO_HOLD_MARGIN_PS at FF, routed again (at most
# ECO_HOLD_BUFFER_PERCENT of the cells)
export ECO_HOLD_PS := 5
export ECO_HOLD_SETUP_PS := 30
export ECO_HOLD_MARGIN_PS := 10
export ECO_HOLD_BUFFER_PERCENT := 5
# Setup that the swaps leave is repaired by larger drives and swapped pins in
# the same step. Buffering stopped there with RSZ-0074 (no tree from the
# global routes of a net, run F7b).
export ECO_SETUP_MOVES := sizeup,swap
# Input hold in the ECO counts from ECO_PORT_HOLD_PS before the FF mean
# arrival: sign-off's FF view of run F6 put the inputs' reference 26.6 ps
# before it
export ECO_PORT_HOLD_PS := 30
# Clock balance on the routed tree: early branches are slowed toward a floor
# CLOCK_BALANCE_SPREAD_PS under the latest sink, at SS and at FF. On run
# F7b's tree (103.5 ps of skew at SS) a floor at SS alone left 82.5 ps at FF
# with 60 ps and 78.1 with 45; both corners at 45 gave 61.5, 67.3 and 74.1 ps
# at SS, TT and FF. The slew bound keeps the clock pins under the 60 ps limit
# at TT, which reads about 5% under SS on this tree.
export CLOCK_BALANCE_SPREAD_PS := 45
export CLOCK_BALANCE_SLEW_PS := 55
# Before that, a chained branch whose latest sink at SS passes
# CLOCK_TRIM_TARGET_PS on the routed tree loses delay buffers from its chain
export CLOCK_TRIM_TARGET_PS := 335
# Decap within this distance of a cell that the ECO adds is removed before
# the cell is legalized (only the grade has decap before routing)
export ECO_DECAP_CLEAR_UM := 1.0
ECO_SETTINGS := ECO_DECAP_CLEAR_UM RCX_RULES CLOCK_TRIM_TARGET_PS CLOCK_BALANCE_SPREAD_PS CLOCK_BALANCE_SLEW_PS SETUP_MARGIN_PS ECO_SLEW_PS ECO_SLOW_NET_BUFFER CLOCK_SLEW_TT_PS CLOCK_SLEW_SPLIT_PS TT_LIBS ECO_HOLD_PS ECO_HOLD_SETUP_PS ECO_HOLD_MARGIN_PS ECO_HOLD_BUFFER_PERCENT ECO_SETUP_MOVES ECO_PORT_HOLD_PS HOLD_AT_REFERENCE HOLD_CELLS REPAIR_PASSES SIGNAL_LAYERS TRUNK_LAYERS ROUTE_ADJUSTMENTS ROUTE_ITERATIONS DONT_USE
ROUTE_SETTINGS := SLEW_MARGIN_PERCENT ROUTE_TIMING_REPAIR SIGNAL_LAYERS TRUNK_LAYERS ROUTE_ADJUSTMENTS ROUTE_ITERATIONS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS SETUP_MOVES REPAIR_TNS_PERCENT REPAIR_PASSES DONT_USE

# Final views
export HANDOFF_DIR := $(FLOW_DIR)/handoff
export GDS_FILES   := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
export CORNERS     := SS TT FF
# The SRAMs have no layout in the platform, so they stay empty cells
export GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*

# Where the back end starts; the placed database has its scan chains
PLACE_DB ?= $(FLOW_DIR)/3_place.odb
REPAIR_SDC := flow/scripts/repair_constraints.tcl

.PHONY: cts route final gds handoff check-handoff check-skew scan-flush

# Clock tree and repair at both corners
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_1_cts.hash: FORCE $(PLACE_DB)
	$(call stage_hash,$(PLACE_DB) $(SDC_FILES) $(LOAD) flow/scripts/4_1_cts.tcl flow/scripts/net_procs.tcl,$(CTS_SETTINGS))

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.hash
	$(call run_openroad,flow/scripts/4_1_cts.tcl,4_1_cts)

$(FLOW_DIR)/4_cts.hash: FORCE $(FLOW_DIR)/4_1_cts.odb
	$(call stage_hash,$(FLOW_DIR)/4_1_cts.odb $(SDC_FILES) $(LOAD) $(REPAIR_SDC) flow/scripts/4_2_cts_repair.tcl flow/scripts/scan_restitch.tcl flow/scripts/scan_procs.tcl flow/scripts/net_procs.tcl scripts/scan_trace.tcl,$(CTS_SETTINGS) SCAN_CHAINS)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.hash
	$(call run_openroad,flow/scripts/4_2_cts_repair.tcl,4_2_cts_repair)

# Routing: global route with repair, detailed route, fill
route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_1_global_route.hash: FORCE $(FLOW_DIR)/4_cts.odb
	$(call stage_hash,$(FLOW_DIR)/4_cts.odb $(SDC_FILES) $(LOAD) $(REPAIR_SDC) flow/scripts/5_1_global_route.tcl,$(ROUTE_SETTINGS))

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/5_1_global_route.hash
	$(call run_openroad,flow/scripts/5_1_global_route.tcl,5_1_global_route)

$(FLOW_DIR)/5_2_detail_route.hash: FORCE $(FLOW_DIR)/5_1_global_route.odb
	$(call stage_hash,$(FLOW_DIR)/5_1_global_route.odb $(LOAD) flow/scripts/5_2_detail_route.tcl,$(ROUTE_SETTINGS))

$(FLOW_DIR)/5_2_detail_route.odb: $(FLOW_DIR)/5_2_detail_route.hash
	$(call run_openroad,flow/scripts/5_2_detail_route.tcl,5_2_detail_route)

# Timing ECO on the routed database: Vt swaps that keep the routing, then
# hold delay cells with the nets that they touch routed again
$(FLOW_DIR)/5_3_eco.hash: FORCE $(FLOW_DIR)/5_2_detail_route.odb
	$(call stage_hash,$(FLOW_DIR)/5_2_detail_route.odb $(SDC_FILES) $(LOAD) $(REPAIR_SDC) flow/scripts/5_3_eco.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_trim.tcl flow/scripts/net_procs.tcl flow/scripts/5_3_eco_apply.tcl flow/scripts/5_3_eco_hold.tcl flow/scripts/5_3_eco_slew.tcl flow/scripts/5_3_eco_clock_slew.tcl flow/scripts/slew_swap.tcl flow/scripts/5_3_eco_buffers.tcl flow/scripts/5_3_eco_route.tcl flow/scripts/5_3_eco_report.tcl,$(ECO_SETTINGS))

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.hash
	$(call run_openroad,flow/scripts/5_3_eco.tcl,5_3_eco)

$(FLOW_DIR)/5_route.hash: FORCE $(FLOW_DIR)/5_3_eco.odb
	$(call stage_hash,$(FLOW_DIR)/5_3_eco.odb $(LOAD) flow/scripts/5_4_fill.tcl,FILL_CELLS)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.hash
	$(call run_openroad,flow/scripts/5_4_fill.tcl,5_4_fill)

# Final database, netlist, parasitics and SDCs
final: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.hash: FORCE $(FLOW_DIR)/5_route.odb
	$(call stage_hash,$(FLOW_DIR)/5_route.odb $(SDC_FILES) $(LOAD) flow/scripts/6_1_final.tcl,RCX_RULES CORNERS)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.hash
	$(call run_openroad,flow/scripts/6_1_final.tcl,6_1_final)

# GDS and hand-off views. The GDS is streamed by KLayout from the final DEF.
# The hand-off folder holds it with the abstract LEF, the netlist with and
# without the physical cells, SPEF and a Liberty model of each mode at each
# corner, and the SDC of each mode. Each model is written in a session of its
# own, since with several corners loaded the fast one gets the slow
# clock-to-output. Every file has a stamp in the flow folder: 6_2_gds.hash for
# the GDS and handoff_<file>.hash for a hand-off file.
GDS_SETTINGS := TECH_LEF CELL_LEFS MACRO_LEFS GDS_FILES KLAYOUT_TECH GDS_ALLOW_EMPTY
MODE_SDC_func  := SDC_FUNC
MODE_SDC_shift := SDC_SHIFT
SDC_COMMON := $(filter-out $(SDC_FUNC) $(SDC_SHIFT),$(SDC_FILES))

handoff_views = $(addprefix $(1)/$(DESIGN),.gds .lef .v _physical.v _func.sdc _shift.sdc \
  $(foreach corner,$(CORNERS),_$(corner).lib _shift_$(corner).lib _$(corner).spef))

# $(call handoff_openroad,SCRIPT,LOG,FLOW,HANDOFF,REPORTS,LOGS[,VARIABLE=VALUE])
define handoff_openroad
	$(strip FLOW_DIR=$(3) REPORT_DIR=$(5) LOG_DIR=$(6) HANDOFF_DIR=$(4) $(7)) $(OPENROAD) $(1) 2>&1 | tee $(6)/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

# Rules of a flow folder's 6_final.gds and hand-off folder, from its 6_final.odb, DEF, netlist and SPEF:
# $(eval $(call handoff_rules,FLOW_FOLDER,HANDOFF_FOLDER,REPORT_FOLDER,LOG_FOLDER)), then NAME: $(call handoff_views,HANDOFF_FOLDER)
define handoff_rules
$(1)/6_2_gds.hash: FORCE $(1)/6_final.odb
	$$(call content_stamp,$(1) $(4),$(1)/6_final.def flow/scripts/6_2_gds.py,$$(GDS_SETTINGS))

$(1)/6_final.gds: $(1)/6_2_gds.hash
	$$(PYTHON_EXE) flow/scripts/6_2_gds.py $(1)/6_final.def $$@ 2>&1 | tee $(4)/6_2_gds.log; test $$$${PIPESTATUS[0]} -eq 0

$(1)/handoff_$(DESIGN).gds.hash: FORCE $(1)/6_final.gds
	$$(call content_stamp,$(1),$(1)/6_final.gds)

$(2)/$(DESIGN).gds: $(1)/handoff_$(DESIGN).gds.hash
	@mkdir -p $$(@D)
	cp $(1)/6_final.gds $$@

$(1)/handoff_$(DESIGN).v.hash: FORCE $(1)/6_final.odb
	$$(call content_stamp,$(1),$(1)/6_final.v)

$(2)/$(DESIGN).v: $(1)/handoff_$(DESIGN).v.hash
	@mkdir -p $$(@D)
	cp $(1)/6_final.v $$@

$(foreach corner,$(CORNERS),$(1)/handoff_$(DESIGN)_$(corner).spef.hash): $(1)/handoff_$(DESIGN)_%.spef.hash: FORCE $(1)/6_final.odb
	$$(call content_stamp,$(1),$(1)/6_final_$$*.spef)

$(foreach corner,$(CORNERS),$(2)/$(DESIGN)_$(corner).spef): $(2)/$(DESIGN)_%.spef: $(1)/handoff_$(DESIGN)_%.spef.hash
	@mkdir -p $$(@D)
	cp $(1)/6_final_$$*.spef $$@

$(1)/handoff_$(DESIGN).lef.hash: FORCE $(1)/6_final.odb
	$$(call content_stamp,$(1) $(3) $(4),$(1)/6_final.odb $$(LOAD) flow/scripts/6_3_abstract.tcl)

$(2)/$(DESIGN).lef: $(1)/handoff_$(DESIGN).lef.hash
	$$(call handoff_openroad,flow/scripts/6_3_abstract.tcl,6_3_abstract,$(1),$(2),$(3),$(4))

$(1)/handoff_$(DESIGN)_physical.v.hash: FORCE $(1)/6_final.odb
	$$(call content_stamp,$(1) $(3) $(4),$(1)/6_final.odb $$(LOAD) flow/scripts/6_6_netlist.tcl)

$(2)/$(DESIGN)_physical.v: $(1)/handoff_$(DESIGN)_physical.v.hash
	$$(call handoff_openroad,flow/scripts/6_6_netlist.tcl,6_6_netlist,$(1),$(2),$(3),$(4))

$(1)/handoff_$(DESIGN)_func.sdc.hash $(1)/handoff_$(DESIGN)_shift.sdc.hash: $(1)/handoff_$(DESIGN)_%.sdc.hash: FORCE $(1)/6_final.odb $(MACRO_LIBS)
	$$(call content_stamp,$(1) $(3) $(4),$(1)/6_final.odb $(1)/6_final_SS.spef $(1)/6_final_FF.spef $$($$(MODE_SDC_$$*)) $$(SDC_COMMON) $$(MACRO_LIBS) $$(LOAD) flow/scripts/6_5_sdc.tcl,$$(MODE_SDC_$$*) SS_LIBS FF_LIBS MACRO_LIBS)

$(2)/$(DESIGN)_func.sdc $(2)/$(DESIGN)_shift.sdc: $(2)/$(DESIGN)_%.sdc: $(1)/handoff_$(DESIGN)_%.sdc.hash
	$$(call handoff_openroad,flow/scripts/6_5_sdc.tcl,6_5_sdc_$$*,$(1),$(2),$(3),$(4),MODE=$$*)

$(foreach corner,$(CORNERS),$(1)/handoff_$(DESIGN)_$(corner).lib.hash): $(1)/handoff_$(DESIGN)_%.lib.hash: FORCE $(1)/6_final.odb $(2)/$(DESIGN)_func.sdc $(MACRO_LIBS)
	$$(call content_stamp,$(1) $(3) $(4),$(1)/6_final.odb $(1)/6_final_$$*.spef $(2)/$(DESIGN)_func.sdc $$(MACRO_LIBS) $$(LOAD) flow/scripts/6_4_timing_model.tcl,$$*_LIBS MACRO_LIBS)

$(foreach corner,$(CORNERS),$(2)/$(DESIGN)_$(corner).lib): $(2)/$(DESIGN)_%.lib: $(1)/handoff_$(DESIGN)_%.lib.hash
	$$(call handoff_openroad,flow/scripts/6_4_timing_model.tcl,6_4_timing_model_$$*,$(1),$(2),$(3),$(4),CORNER=$$* MODE=func)

$(foreach corner,$(CORNERS),$(1)/handoff_$(DESIGN)_shift_$(corner).lib.hash): $(1)/handoff_$(DESIGN)_shift_%.lib.hash: FORCE $(1)/6_final.odb $(2)/$(DESIGN)_shift.sdc $(MACRO_LIBS)
	$$(call content_stamp,$(1) $(3) $(4),$(1)/6_final.odb $(1)/6_final_$$*.spef $(2)/$(DESIGN)_shift.sdc $$(MACRO_LIBS) $$(LOAD) flow/scripts/6_4_timing_model.tcl,$$*_LIBS MACRO_LIBS)

$(foreach corner,$(CORNERS),$(2)/$(DESIGN)_shift_$(corner).lib): $(2)/$(DESIGN)_shift_%.lib: $(1)/handoff_$(DESIGN)_shift_%.lib.hash
	$$(call handoff_openroad,flow/scripts/6_4_timing_model.tcl,6_4_timing_model_shift_$$*,$(1),$(2),$(3),$(4),CORNER=$$* MODE=shift)
endef

$(eval $(call handoff_rules,$(FLOW_DIR),$(HANDOFF_DIR),$(REPORT_DIR),$(LOG_DIR)))

HANDOFF_VIEWS := $(call handoff_views,$(HANDOFF_DIR))

gds: $(FLOW_DIR)/6_final.gds

handoff: $(HANDOFF_VIEWS)

# Each view read back once in a fresh session: LEF and netlists in OpenROAD,
# each model and each SPEF in OpenSTA, the GDS in KLayout. Chains 0 to 14
# shift on clk and chain 15 on reg_clk, and the shift models must give each
# chain's scan ports their arcs against its own clock.
export SCAN_CHAIN_CLOCKS := $(foreach chain,$(shell seq 2 $(SCAN_CHAINS)),clk) reg_clk
check-handoff: handoff
	$(PYTHON_EXE) scripts/read_back.py $(HANDOFF_DIR)

# Skew and insertion delay over every clock sink, one session a corner
export SKEW_LIMIT_PS      := 80
export INSERTION_LIMIT_PS := 350
SKEW_DB ?= $(FLOW_DIR)/6_final.odb
# Figures of the integration notes from the final database and the hand-off's
# timing models: outline, pins by edge, M9 straps, clock tree paths and pin
# capacitance (doc/integration.rst takes its tables from these, with the
# sign-off report and make check-skew)
.PHONY: integration-figures
integration-figures: $(FLOW_DIR)/6_final.odb $(foreach c,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(c).lib)
	set -o pipefail; FIGURES_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/integration_figures.tcl | \
	  sed -n '/^outline:/,$$p' > $(REPORT_DIR)/integration_figures.txt
	$(PYTHON) scripts/integration_lib.py $(foreach c,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(c).lib) >> $(REPORT_DIR)/integration_figures.txt
	cat $(REPORT_DIR)/integration_figures.txt

check-skew:
	status=0; \
	for corner in $(CORNERS); do \
	  SKEW_DB=$(SKEW_DB) CORNER=$$corner $(OPENROAD) scripts/clock_skew.tcl || status=1; \
	done; \
	exit $$status

# Shift through every scan chain on the final netlist, with the chains as
# the final database wires them
scan-flush: $(FLOW_DIR)/6_final.odb
	CHAIN_DB=$< CHAIN_REPORT=$(REPORT_DIR)/scan_chains_final.txt $(OPENROAD) scripts/scan_chains.tcl
	scripts/scan_flush.sh $(FLOW_DIR)/6_final.v $(REPORT_DIR)/scan_chains_final.txt

# Failing setup endpoints of a routed database under another func SDC (at SS)
# and hold misses (at FF), each corner in a session of its own, tabled by
# unit and cause
TRIAL_DB  ?= $(FLOW_DIR)/6_final.odb
TRIAL_SDC ?= flow/constraints/jdc_1250_func.sdc
TRIAL_DIR ?= $(REPORT_DIR)/trial
.PHONY: trial-timing
trial-timing: $(MACRO_LIBS)
	mkdir -p $(TRIAL_DIR)
	for corner in SS FF; do \
	  TRIAL_DB=$(TRIAL_DB) TRIAL_SDC=$(TRIAL_SDC) CORNER=$$corner TRIAL_OUT=$(TRIAL_DIR)/endpoints_$$corner.tsv \
	    $(OPENROAD) scripts/trial_timing.tcl 2>&1 | tee $(TRIAL_DIR)/trial_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(PYTHON) scripts/trial_table.py $(TRIAL_DIR)/endpoints_SS.tsv $(TRIAL_DIR)/endpoints_FF.tsv | tee $(TRIAL_DIR)/trial_table.txt
