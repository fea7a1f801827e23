# Flow settings of the jdc block, by stage

# Platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

export TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACROS    := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export SITE      := asap7sc7p5t

# Liberty of each Vt at a corner (SS: 0.63 V, 100 C; FF: 0.77 V, 0 C)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Macro views: run-time copies without internal and leakage power, typical only
VIEWS_DIR        := build/views
export MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS_DIR)/$(macro).lib)

# Every Vt is loaded for timing: LVT is the main flavour, SLVT is for repair only,
# and RVT holds the clock gates that the RTL instantiates and the port driver cell.
export SS_LIBS := $(foreach vt,LVT SLVT RVT,$(call cell_libs,$(vt),SS))
export FF_LIBS := $(foreach vt,LVT SLVT RVT,$(call cell_libs,$(vt),FF))

# Cells that no stage may add: weak fractional drives (pin access), the flop
# without a scan twin, and scan flops and clock gates, which only the scan
# stage and the RTL bring in
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

# Synthesis
export CLOCK_PERIOD_PS := 888.9
export SYNTH_VT        := LVT
export SYNTH_LIBS      := $(call cell_libs,$(SYNTH_VT),SS)
export SYNTH_DELAY_PS  := 800
export FLOP_CELLS      := DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L
export TIE_HI          := TIEHIx1_ASAP7_75t_L H
export TIE_LO          := TIELOx1_ASAP7_75t_L L
export PORT_BUFFER     := BUFx2_ASAP7_75t_L A Y
# Verilog defines of the RTL; the released block has none
export RTL_DEFINES     :=
SYNTH_SETTINGS := CLOCK_PERIOD_PS SYNTH_VT SYNTH_LIBS SYNTH_DELAY_PS FLOP_CELLS TIE_HI TIE_LO PORT_BUFFER DONT_USE RTL_DEFINES

# Floorplan
export CORE_UTILIZATION := 0.54
export ASPECT_RATIO     := 1.5
# The outline of RTL freeze, which the die-area goal holds. The core sits in
# it 1.08 um (20 sites) from the west and east edges and 2.16 um (8 rows)
# from the south and north ones: 261.792 x 174.960 um, 1.496 to 1.
export DIE_WIDTH        := 263.952
export DIE_HEIGHT       := 179.280
export CORE_MARGIN_X    := 1.08
export CORE_MARGIN_Y    := 2.16
export MACRO_HALO       := 2.16
export PIN_CHANNEL      := 14.0
export TAP_CELL         := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     := 25
FLOORPLAN_SETTINGS := DIE_WIDTH DIE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO PIN_CHANNEL TAP_CELL TAP_DISTANCE

# Power grid: bumps on a 50 um checkerboard, VDD where the row and column
# indices add up to an even number, block origin on a bump
export BUMP_PITCH      := 50.0
export BUMP_PAD        := 16.0
PDN_SETTINGS := BUMP_PITCH BUMP_PAD

# Placement
export PLACE_DENSITY   := 0.62
export GPL_TIMING_DRIVEN ?= 1
# Setup repair aims above zero by the loss from placement to routing. In run
# F3b, one in ten of the 807 endpoints within 60 ps of failing lost more than
# 13.6 ps between the repaired tree and the routed database, so 15 ps.
export SETUP_MARGIN_PS := 15
export SCAN_CHAINS     := 16
export SIGNAL_LAYERS   := M2-M7
export CLOCK_LAYERS    := M4-M7
PLACE_SETTINGS := TIE_LO TIE_HI PLACE_DENSITY GPL_TIMING_DRIVEN SETUP_MARGIN_PS SCAN_CHAINS SIGNAL_LAYERS CLOCK_LAYERS DONT_USE
