# Aube-JDC channel block

SHELL   := /bin/bash
THREADS ?= 8
PYTHON  ?= python3
PYTHON_EXE ?= python3

include flow/settings.mk

export FLOW_DIR   := build/flow
export REPORT_DIR := $(FLOW_DIR)/reports
export LOG_DIR    := $(FLOW_DIR)/logs
export THREADS
export DESIGN     := jdc
export RTL_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FUNC   := flow/constraints/jdc_func.sdc
export SDC_SHIFT  := flow/constraints/jdc_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) flow/constraints/jdc_common.sdc

OPENROAD := openroad -no_init -exit -threads $(THREADS)
STAMP    := flow/scripts/stamp.sh
LOAD     := flow/scripts/load.tcl

# A stage runs again when the content of its inputs or the value of its
# settings changes, never for a date alone: each .hash file is rewritten only
# when its content differs. make -n takes the stamps too (the + lines), so it
# plans what reads a changed input, and what reads a remade file follows in
# the real run only if that file's content changes. A stamp with an input
# still to be made is left to the real run. The test is made in the shell,
# since make's wildcard counts a file that the dry run only planned, and both
# lines take the same prefix, since make gives the first line's + to the
# second. Each word of a setting is quoted, since GDS_ALLOW_EMPTY holds a |.
# $(call content_stamp,FOLDERS,FILES,SETTINGS)
stamp_prefix = $(if $(shell ls $(1) > /dev/null 2>&1 || echo missing),@,+@)

define content_stamp
	$(call stamp_prefix,$(2))mkdir -p $(1)
	$(call stamp_prefix,$(2))$(STAMP) $@ $(2) -- $(foreach word,$(foreach v,$(3),$(v)=$($(v))),'$(word)')
endef

stage_hash = $(call content_stamp,$(FLOW_DIR) $(REPORT_DIR) $(LOG_DIR),$(1),$(2))

define run_openroad
	$(OPENROAD) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

.DELETE_ON_ERROR:

.PHONY: test-flow-procs all synth floorplan place place-report ci-flow views check-floorplan vt-share image clean-flow FORCE
FORCE:

all: place

# Macro views
MACRO_STAMPS := $(MACRO_LIBS:.lib=.hash)

views: $(MACRO_LIBS)

$(MACRO_STAMPS): $(VIEWS_DIR)/%.hash: FORCE
	$(call content_stamp,$(VIEWS_DIR),$(LIB_DIR)/$*.lib flow/scripts/macro_views.py)

$(MACRO_LIBS): $(VIEWS_DIR)/%.lib: $(VIEWS_DIR)/%.hash
	$(PYTHON) flow/scripts/macro_views.py $(LIB_DIR)/$*.lib $@

# Synthesis
synth: $(FLOW_DIR)/1_synth.v $(REPORT_DIR)/1_synth_timing.txt

$(FLOW_DIR)/1_synth.hash: FORCE $(MACRO_LIBS)
	$(call stage_hash,$(RTL_FILES) $(MACRO_LIBS) flow/scripts/1_synth.tcl $(ABC_SCRIPT),$(SYNTH_SETTINGS) RTL_FILES)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	yosys -c flow/scripts/1_synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null

$(REPORT_DIR)/1_synth_timing.txt: $(FLOW_DIR)/1_synth.v $(SDC_FILES) flow/scripts/1_synth_report.tcl
	$(call run_openroad,flow/scripts/1_synth_report.tcl,1_synth_report)
	$(PYTHON) scripts/vt_share.py $< | tee $(REPORT_DIR)/1_synth_vt.txt

# Floorplan: outline, macros, pins, taps, then the power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_1_floorplan.hash: FORCE $(FLOW_DIR)/1_synth.v
	$(call stage_hash,$(FLOW_DIR)/1_synth.v $(MACRO_LIBS) $(SDC_FILES) $(LOAD) flow/scripts/2_1_floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.hash
	$(call run_openroad,flow/scripts/2_1_floorplan.tcl,2_1_floorplan)

$(FLOW_DIR)/2_floorplan.hash: FORCE $(FLOW_DIR)/2_1_floorplan.odb
	$(call stage_hash,$(FLOW_DIR)/2_1_floorplan.odb $(LOAD) flow/scripts/2_2_pdn.tcl,$(PDN_SETTINGS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	$(call run_openroad,flow/scripts/2_2_pdn.tcl,2_2_pdn)

# Placement: scan flops, global placement, repair and detailed placement
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_1_scan.hash: FORCE $(FLOW_DIR)/2_floorplan.odb
	$(call stage_hash,$(FLOW_DIR)/2_floorplan.odb $(LOAD) flow/scripts/3_1_scan.tcl,SCAN_CHAINS)

$(FLOW_DIR)/3_1_scan.odb: $(FLOW_DIR)/3_1_scan.hash
	$(call run_openroad,flow/scripts/3_1_scan.tcl,3_1_scan)

$(FLOW_DIR)/3_2_global_place.hash: FORCE $(FLOW_DIR)/3_1_scan.odb
	$(call stage_hash,$(FLOW_DIR)/3_1_scan.odb $(SDC_FILES) $(LOAD) flow/scripts/3_2_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_procs.tcl flow/scripts/net_procs.tcl,$(PLACE_SETTINGS))

$(FLOW_DIR)/3_2_global_place.odb: $(FLOW_DIR)/3_2_global_place.hash
	$(call run_openroad,flow/scripts/3_2_global_place.tcl,3_2_global_place)

$(FLOW_DIR)/3_place.hash: FORCE $(FLOW_DIR)/3_2_global_place.odb
	$(call stage_hash,$(FLOW_DIR)/3_2_global_place.odb $(SDC_FILES) $(LOAD) flow/scripts/3_3_detail_place.tcl,$(PLACE_SETTINGS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.hash
	$(call run_openroad,flow/scripts/3_3_detail_place.tcl,3_3_detail_place)

# Reports of the placed design
place-report: $(FLOW_DIR)/3_place.odb
	$(call run_openroad,flow/scripts/3_place_report.tcl,3_place_report)
	$(PYTHON) scripts/vt_share.py $(FLOW_DIR)/3_place.v | tee $(REPORT_DIR)/3_place_vt.txt
	$(MAKE) image IMAGE_DB=$(FLOW_DIR)/3_place.odb

# Layout picture of a database
IMAGE_DB ?= $(FLOW_DIR)/3_place.odb
image:
	IMAGE_DB=$(IMAGE_DB) IMAGE_BOXES=$(REPORT_DIR)/layout_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(REPORT_DIR)/layout_boxes.txt $(basename $(IMAGE_DB)).png

# Checks
check-floorplan: $(FLOW_DIR)/3_1_scan.odb $(FLOW_DIR)/3_place.odb
	CHECK_DB=$(FLOW_DIR)/3_1_scan.odb CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_DIR)/3_place.odb CHECK_STAGE=detailed $(OPENROAD) scripts/check_floorplan.tcl

# SLVT share of a netlist: the final one when it exists, else synthesis's
VT_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.v) $(FLOW_DIR)/1_synth.v)
vt-share:
	$(PYTHON) scripts/vt_share.py $(VT_NETLIST)

# Continuous integration: the flow through global placement, its checks, and
# sign-off's early run on the placed database
ci-flow: $(FLOW_DIR)/3_2_global_place.odb
	CHECK_DB=$< CHECK_MODE=func $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$< CHECK_MODE=shift $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$(FLOW_DIR)/3_1_scan.odb CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$< CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/jdc.toml --early $(FLOW_DIR)/3_2_global_place.odb

clean-flow:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR)

# Back end: clock tree, routing, final database, GDS and hand-off views
include flow/backend.mk

# ECO 1 on release 1.2: spare gates and decap fill
include flow/eco1.mk

# ECO 2 on release 1.3: scan outputs held low in func mode
include flow/eco2.mk

# The 1.25 GHz grade, in its own folder with its own settings
include flow/grade.mk

# Project checks that need only the sources
test-model:
	$(PYTHON) -m pytest -q model

four-state: $(FLOW_DIR)/1_synth.v
	scripts/four_state_reset.sh --rtl
	scripts/four_state_reset.sh --netlist $(FLOW_DIR)/1_synth.v

# Sign-off's function checks on the RTL and the bench, of the released block
# and of the 1.25 GHz grade, and the ECOs' configurations against the lock
ci-function:
	signoff run signoff/jdc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	signoff run signoff/jdc_1250.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-grade
	signoff run signoff/jdc_eco1.toml --only lock,design -j $(THREADS) --out build/signoff/ci-eco1
	signoff run signoff/jdc_eco2.toml --only lock,design -j $(THREADS) --out build/signoff/ci-eco2

# The SDC reading of the repair constraints, in tclsh
test-flow-procs:
	tclsh tests/repair_constraints.tcl

# The test command of the project, which .ci/run calls
ci: test-model test-flow-procs ci-function
	THREADS=$(THREADS) bash scripts/ci_flow.sh
	$(MAKE) four-state

# Everything from a clean checkout to GDS, then the whole sign-off and the
# project's own checks, of release 1.2, of ECO 1 and ECO 2, and of the
# 1.25 GHz grade. The grade's flow is the longest, so its build starts first,
# in the background on GRADE_THREADS, beside release 1.2's on THREADS. The
# ECOs' databases, GDS and hand-off views are built in the background while
# release 1.2 is signed off, since each sign-off waits on tools that use few
# threads; each background build's sign-off waits for it, and the grade's also
# for ECO 2, whose final database its frozen check compares. Every step runs
# even when an earlier one fails, and the target fails at the end if any did;
# each step's exit code and time go to build/signoff-steps.txt, and the
# background builds log to build/eco-builds.log and build/grade-build.log.
# The grade's routed ECO needs about 16 GB, and beside a sign-off run and
# ECO 1's build it ran out of the machine's 47 GB (run F20), so that route
# and every sign-off run take build/memory.lock in turn.
# RECORD=1 writes runs/signoff.csv from the four runs.
SIGNOFF_JOBS ?= 6
GRADE_THREADS ?= 6
SIGNOFF_STEPS := check-skew scan-flush four-state vt-share check-floorplan check-handoff signoff-jdc \
  signoff-jdc_eco1 eco1-check-skew eco1-scan-flush eco1-four-state eco1-vt-share eco1-check-floorplan \
  eco1-check-handoff eco1-figures \
  signoff-jdc_eco2 eco2-check-skew eco2-scan-flush eco2-four-state eco2-vt-share eco2-check-floorplan \
  eco2-check-handoff eco2-figures eco2-scan-out-paths \
  signoff-jdc_1250 grade-check-skew grade-scan-flush grade-four-state grade-vt-share grade-check-floorplan \
  grade-check-handoff grade-figures
signoff: views
	@: > build/signoff-steps.txt; rm -f build/eco1-built build/eco2-built build/grade-built; status=0; \
	( start=$$(date +%s); $(MAKE) THREADS=$(GRADE_THREADS) ROUTE_LOCK=$(CURDIR)/build/memory.lock grade-gds grade-handoff; rc=$$?; \
	  echo "grade-build $$rc $$(( $$(date +%s) - start )) s" >> build/signoff-steps.txt; echo $$rc > build/grade-built \
	) > build/grade-build.log 2>&1 & \
	start=$$(date +%s); $(MAKE) gds handoff; rc=$$?; \
	echo "jdc-build $$rc $$(( $$(date +%s) - start )) s" >> build/signoff-steps.txt; [ $$rc -eq 0 ] || status=1; \
	( start=$$(date +%s); $(MAKE) eco1-gds eco1-handoff; rc=$$?; \
	  echo "eco1-build $$rc $$(( $$(date +%s) - start )) s" >> build/signoff-steps.txt; echo $$rc > build/eco1-built; \
	  start=$$(date +%s); $(MAKE) eco2-gds eco2-handoff; rc=$$?; \
	  echo "eco2-build $$rc $$(( $$(date +%s) - start )) s" >> build/signoff-steps.txt; echo $$rc > build/eco2-built \
	) > build/eco-builds.log 2>&1 & \
	for step in $(SIGNOFF_STEPS); do \
	  case $$step in \
	    signoff-jdc_eco*) built=build/$${step#signoff-jdc_}-built ;; \
	    signoff-jdc_1250) built="build/grade-built build/eco2-built" ;; \
	    *) built= ;; \
	  esac; \
	  for flag in $$built; do \
	    while [ ! -f $$flag ]; do sleep 30; done; [ "$$(cat $$flag)" = 0 ] || status=1; \
	  done; \
	  start=$$(date +%s); \
	  case $$step in \
	    signoff-*) flock build/memory.lock signoff run signoff/$${step#signoff-}.toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) ;; \
	    *) $(MAKE) $$step ;; \
	  esac; rc=$$?; \
	  echo "$$step $$rc $$(( $$(date +%s) - start )) s" >> build/signoff-steps.txt; [ $$rc -eq 0 ] || status=1; \
	done; \
	wait; cat build/signoff-steps.txt; exit $$status

# The [power] sources table of signoff/jdc.common.toml, from the floorplan's M9 straps
power-sources: $(FLOW_DIR)/2_floorplan.odb
	set -o pipefail; POWER_DB=$< $(OPENROAD) scripts/power_sources.tcl | sed -n '/^# [0-9]/,$$p'
