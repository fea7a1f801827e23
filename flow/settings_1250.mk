# Flow settings of the 1.25 GHz grade (jdc_1250), by stage
# These hold for every file in the grade's folder. All other settings are
# release 1.2's.
GRADE_DIR := build/grade/flow

# Constraints
GRADE_SDC_FUNC  := flow/constraints/jdc_1250_func.sdc
GRADE_SDC_FILES := $(GRADE_SDC_FUNC) $(SDC_SHIFT) flow/constraints/jdc_common.sdc
$(GRADE_DIR)/%: export SDC_FUNC := $(GRADE_SDC_FUNC)

# Synthesis: the RTL files and defines of the grade's design file
# (JDC_1250). Release 1.2 maps for 800 ps at its 888.9 ps clock; the grade
# starts at 700.
GRADE_DESIGN      := design_1250.json
GRADE_RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_RTL_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["defines"]))')
$(GRADE_DIR)/%: export RTL_FILES       := $(GRADE_RTL_FILES)
$(GRADE_DIR)/%: export RTL_DEFINES     := $(GRADE_RTL_DEFINES)
$(GRADE_DIR)/%: export CLOCK_PERIOD_PS := 800
$(GRADE_DIR)/%: export SYNTH_DELAY_PS  := 700
# ABC's default script without dc2, which rebuilds the fast adders as
# ripple-like chains
$(GRADE_DIR)/%: export ABC_SCRIPT      := flow/scripts/abc_no_dc2.abc

# Floorplan: release 1.2's outline, pins, macros and grid. The grade's cells
# start above 54% in that outline, so the floorplan check reports the
# starting utilization and does not hold it to 54%.
GRADE_START_UTILIZATION := report

# Scan: every scan_out from an AND of its chain's end and test_mode, which
# takes the place of the port's output buffer. The chain end goes on the
# gate's A pin, the pin that the stitch and the restitch after the clock tree
# move to each new chain end.
export SCAN_GATE_CELL := AND2x2_ASAP7_75t_L
export SCAN_GATE_PINS := A B Y
GRADE_SCAN_GATE_SETTINGS := SCAN_CHAINS SCAN_GATE_SIGNAL SCAN_GATE_CELL SCAN_GATE_PINS PORT_BUFFER

# Placement density. Global placement scales its target by the area that its
# timing-driven repair adds. Release 1.2's first pass added 4.3% and ran at
# 0.645 (run F19), but the grade's removes 2.2% and ran at 0.615, and in run
# G4 the last iterations then spread the cells (HPWL +31%) and left -293 ps.
# 0.65 gives the grade the release's working density.
$(GRADE_DIR)/%: export PLACE_DENSITY := 0.65

# Repair margins, release 1.2's until a routed grade database measures its
# own loss from placement to routing
$(GRADE_DIR)/%: export SETUP_MARGIN_PS     := 15
$(GRADE_DIR)/%: export HOLD_MARGIN_PS      := 15
$(GRADE_DIR)/%: export SLEW_MARGIN_PERCENT := 20
$(GRADE_DIR)/%: export ECO_HOLD_MARGIN_PS  := 10

# The grade's reference inputs have 350 ps of budget at SS, too little for
# the hold cells that the mean arrival's view adds at SS (run F20b: six on
# ref_in_tdata[51], 246 ps at SS, with +83.8 ps of hold left at FF)
$(GRADE_DIR)/%: export HOLD_AT_REFERENCE   := 1

# Spare groups after detailed placement, by ECO 1's settings (SPARE_*), and
# decap fill after global routing (DECAP_CELLS). The ECO after detailed
# routing adds about 1,000 hold cells of 4 to 7 sites and legalizes them with
# every other cell locked, so every gap of DECAP_RESERVE_GAP sites or more
# keeps DECAP_RESERVE_SITES free. On release 1.2's placement that leaves
# about 2,800 such places and costs about 5 pF of the decap.
export DECAP_RESERVE_GAP   := 60
export DECAP_RESERVE_SITES := 8
GRADE_SPARE_SETTINGS := SPARE_TIE SPARE_TIE_PIN SPARE_CELLS SPARE_PITCH_UM SPARE_RADIUS_UM SPARE_CONTROL_FLOPS SPARE_CONTROL_MAX SPARE_CONTROL
GRADE_DECAP_SETTINGS := DECAP_CELLS DECAP_RESERVE_GAP DECAP_RESERVE_SITES
