# Atoll-TC implementation flow. A stage reruns only when the content of its inputs changes.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

# core clock grade in MHz: 1125, or 1250 with its own design description, func constraints, sign-off
# configuration and build folder; both share the outline, floorplan, grid and every flow setting
GRADE ?= 1125
ifeq ($(GRADE),1125)
DESIGN_JSON := design.json
BUILD := build/atoll_tc
FUNC_SDC := constraints/atoll_tc_func.sdc
SIGNOFF_CONFIG := signoff/atoll_tc.toml
else ifeq ($(GRADE),1250)
DESIGN_JSON := design_1g25.json
BUILD := build/atoll_tc_1g25
FUNC_SDC := constraints/atoll_tc_func_1g25.sdc
SIGNOFF_CONFIG := signoff/atoll_tc_1g25.toml
else
$(error GRADE is 1125 or 1250, not '$(GRADE)')
endif
export DESIGN_JSON
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SHIFT_SDC := constraints/atoll_tc_shift.sdc

export STAGE_DIR := $(BUILD)
export FUNC_SDC
export SHIFT_SDC
export TIMING_LIBS := $(SS_LIBS)
export FAST_TIMING_LIBS := $(FF_LIBS)
export SYNTH_NETLIST := $(BUILD)/synth/atoll_tc.v

PYTHON_EXE ?= python3
LAYOUT_COMMON := flow/config.mk flow/common.tcl
LATE_COMMON := $(LAYOUT_COMMON) flow/stage_timing.tcl $(PNR_SETTINGS)
STAMP = scripts/stamp $@ $^ $(1)

.PHONY: all synth floorplan global-place place cts global-route route eco final gds timing cell-count corners picture final-picture
.PHONY: metal-eco equiv-fold equiv-fold-run trial-1g25 gds-1g25 report-1g25 timing-1g25
.PHONY: script flow-checks check-floorplan gray-report clock-report equiv early ci-flow signoff FORCE
all: place

# synthesis
$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(FUNC_SDC) flow/config.mk tools/synth.tcl tools/tools.mk FORCE
	@$(call STAMP,$(SS_LIBS))
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	$(call run_synth,$(BUILD)/synth)
synth: $(SYNTH_NETLIST)

cell-count: $(BUILD)/synth/inputs.sha
	$(call run_cell_count,$(BUILD)/count)
	python3 tools/unit_cells.py $(BUILD)/count/count.log | tee $(BUILD)/count/unit_cells.rst

# floorplan: macros, pins, taps, scan flops and power grid
$(BUILD)/1_floorplan.sha: $(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/pdn.tcl FORCE
	@$(call STAMP)
$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.sha
	$(call run_pnr,flow/floorplan.tcl,$(BUILD)/1_floorplan.log)
floorplan: $(BUILD)/1_floorplan.odb

# global placement and scan stitching
$(BUILD)/2_gpl.sha: $(BUILD)/1_floorplan.odb $(LAYOUT_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl FORCE
	@$(call STAMP)
$(BUILD)/2_gpl.odb: $(BUILD)/2_gpl.sha
	$(call run_pnr,flow/global_place.tcl,$(BUILD)/2_gpl.log)
global-place: $(BUILD)/2_gpl.odb

# timing-driven placement
$(BUILD)/3_tdp.sha: $(BUILD)/2_gpl.odb $(LAYOUT_COMMON) $(FUNC_SDC) flow/timing_place.tcl FORCE
	@$(call STAMP)
$(BUILD)/3_tdp.odb: $(BUILD)/3_tdp.sha
	$(call run_pnr,flow/timing_place.tcl,$(BUILD)/3_tdp.log)

# port buffers, repair and detailed placement
$(BUILD)/4_place.sha: $(BUILD)/3_tdp.odb $(LAYOUT_COMMON) $(FUNC_SDC) flow/detail_place.tcl FORCE
	@$(call STAMP,$(PLACE_REPAIR_OPTIONS))
$(BUILD)/4_place.odb: $(BUILD)/4_place.sha
	$(call run_pnr,flow/detail_place.tcl,$(BUILD)/4_place.log)
place: $(BUILD)/4_place.odb

# clock trees, then setup and hold repair at both corners
$(BUILD)/5_cts.sha: $(BUILD)/4_place.odb $(LATE_COMMON) $(FUNC_SDC) flow/cts.tcl FORCE
	@$(call STAMP,$(FAST_TIMING_LIBS))
$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sha
	$(call run_pnr,flow/cts.tcl,$(BUILD)/5_cts.log)
cts: $(BUILD)/5_cts.odb

# global route and repair on its parasitics
$(BUILD)/6_grt.sha: $(BUILD)/5_cts.odb $(LATE_COMMON) $(FUNC_SDC) flow/global_route.tcl FORCE
	@$(call STAMP,$(FAST_TIMING_LIBS))
$(BUILD)/6_grt.odb: $(BUILD)/6_grt.sha
	$(call run_pnr,flow/global_route.tcl,$(BUILD)/6_grt.log)
global-route: $(BUILD)/6_grt.odb

# detailed route
$(BUILD)/7_route.sha: $(BUILD)/6_grt.odb $(LATE_COMMON) $(FUNC_SDC) flow/detail_route.tcl FORCE
	@$(call STAMP,$(FAST_TIMING_LIBS))
$(BUILD)/7_route.odb: $(BUILD)/7_route.sha
	$(call run_pnr,flow/detail_route.tcl,$(BUILD)/7_route.log)
route: $(BUILD)/7_route.odb

# ECO on the routed database for the misses that extraction shows
$(BUILD)/8_eco.sha: $(BUILD)/7_route.odb $(LATE_COMMON) $(FUNC_SDC) flow/eco.tcl FORCE
	@$(call STAMP,$(FAST_TIMING_LIBS))
$(BUILD)/8_eco.odb: $(BUILD)/8_eco.sha
	$(call run_pnr,flow/eco.tcl,$(BUILD)/8_eco.log)
eco: $(BUILD)/8_eco.odb

# fill, final database, DEF and netlist, extraction and timing
export FINAL := $(BUILD)/final/$(DESIGN)
$(BUILD)/final.sha: $(BUILD)/8_eco.odb $(LATE_COMMON) $(FUNC_SDC) flow/final.tcl FORCE
	@$(call STAMP,$(FAST_TIMING_LIBS))
$(FINAL).def: $(BUILD)/final.sha
	$(call run_pnr,flow/final.tcl,$(BUILD)/final.log)
final: $(FINAL).def

# a metal-only change on the final layout: spare cells rewired after the table ECO_CHANGES, only the touched
# nets routed, on M2 to M4, into a layout of its own. flow/metal_eco_changes.tcl is release 1.2's table,
# whose function the RTL now holds, so the stage runs only with a new table given.
export ECO_DIR := $(BUILD)/metal_eco
export ECO_LAYERS := M2-M4
ECO_FINAL := $(ECO_DIR)/$(DESIGN)
$(BUILD)/metal_eco.sha: $(FINAL).def $(LATE_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(wildcard flow/metal_eco*) $(ECO_CHANGES) FORCE
	@test -n "$(ECO_CHANGES)" || { echo "metal-eco: give the change table as ECO_CHANGES=FILE"; exit 1; }
	@$(call STAMP,$(FAST_TIMING_LIBS) $(ECO_LAYERS))
$(ECO_FINAL).def: export ECO_BASE = $(FINAL)
$(ECO_FINAL).def: export ECO_CHANGES := $(ECO_CHANGES)
$(ECO_FINAL).def: $(BUILD)/metal_eco.sha
	mkdir -p $(ECO_DIR)
	$(call run_pnr,flow/metal_eco.tcl,$(ECO_DIR)/route.log)
	grep '^metal ECO' $(ECO_DIR)/route.log
	$(PYTHON_EXE) flow/metal_eco_splice.py $(FINAL).def $(ECO_DIR)/route.def $(ECO_DIR)/touched.txt $(ECO_DIR)/spliced.def
	$(call run_pnr,flow/metal_eco_final.tcl,$(ECO_DIR)/final.log)
	sed -n '1,14p' $(BUILD)/metal_eco_timing.rpt
	ECO_MODE_SDC=$(FUNC_SDC) ECO_REPORT=$(ECO_DIR)/new_paths_func.rpt $(call run_pnr,flow/metal_eco_paths.tcl,$(ECO_DIR)/paths_func.log)
	ECO_MODE_SDC=$(SHIFT_SDC) ECO_REPORT=$(ECO_DIR)/new_paths_shift.rpt $(call run_pnr,flow/metal_eco_paths.tcl,$(ECO_DIR)/paths_shift.log)
	grep -hE '^(slow|fast) (max|min) through|slack \(' $(ECO_DIR)/new_paths_func.rpt $(ECO_DIR)/new_paths_shift.rpt
metal-eco: $(ECO_FINAL).def

# GDS: the kit's cell layouts merged into the routed DEF
$(FINAL).gds: $(FINAL).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FINAL).def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	tail -3 $(BUILD)/gds.log
gds: $(FINAL).gds

# reports
timing: $(BUILD)/4_place.odb
	$(call run_pnr,flow/report_timing.tcl,$(BUILD)/timing.log)
	cat $(BUILD)/timing.rpt

# setup and hold per clock at SS and FF of any stage before routing
TIMING_STAGE ?= 4_place
corners: export TIMING_STAGE := $(TIMING_STAGE)
corners: $(BUILD)/$(TIMING_STAGE).odb
	$(call run_pnr,flow/report_corners.tcl,$(BUILD)/$(TIMING_STAGE)_corners.log)
	sed -n '1,14p' $(BUILD)/$(TIMING_STAGE)_corners_timing.rpt

PICTURE_STAGE ?= 4_place
picture: $(BUILD)/$(PICTURE_STAGE).odb
	klayout -zz -r flow/picture.py -rd def_in=$(BUILD)/$(PICTURE_STAGE).def -rd png=$(BUILD)/$(PICTURE_STAGE).png

# text needs the GUI application that -zz leaves out, hence -z on the offscreen platform
final-picture: $(FINAL).def
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/floorplan_picture.py -rd def_in=$(FINAL).def -rd png=$(FINAL).png

# insertion delay and skew of the trees at SS and FF, from the extracted parasitics once the design is routed
CLOCK_STAGE ?= 5_cts
CLOCK_FINAL = $(filter final,$(CLOCK_STAGE))
clock-report: export REPORT_LAYOUT = $(if $(CLOCK_FINAL),$(FINAL).odb,$(BUILD)/$(CLOCK_STAGE).odb)
clock-report: export REPORT_SPEF = $(if $(CLOCK_FINAL),$(FINAL).spef)
clock-report: export REPORT_SDC = $(FUNC_SDC)
clock-report: $(if $(CLOCK_FINAL),$(FINAL).def,$(BUILD)/$(CLOCK_STAGE).odb)
	REPORT_CORNER=SS $(call run_pnr,scripts/report_clock_tree.tcl,$(BUILD)/clock_tree_ss.log)
	sed -n '/^clock tree of/,$$p' $(BUILD)/clock_tree_ss.log
	REPORT_CORNER=FF $(call run_pnr,scripts/report_clock_tree.tcl,$(BUILD)/clock_tree_ff.log)
	sed -n '/^clock tree of/,$$p' $(BUILD)/clock_tree_ff.log

# any script in the flow's environment, for a look at a stage
SCRIPT_LOG ?= $(BUILD)/script.log
script:
	$(call run_pnr,$(SCRIPT),$(SCRIPT_LOG))

# checks of the placed design
flow-checks: $(BUILD)/2_gpl.odb
	$(call run_pnr,flow/ci_checks.tcl,$(BUILD)/flow_checks.log)
	tail -1 $(BUILD)/flow_checks.log

CHECK_STAGE ?= 2_gpl
check-floorplan: export CHECK_DB = $(BUILD)/$(CHECK_STAGE).odb
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	$(call run_pnr,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	grep -E "^(utilization|chain|SKIP|FAIL|floorplan check)" $(BUILD)/check_floorplan.log

gray-report: export GRAY_DB = $(BUILD)/2_gpl.odb
gray-report: export GRAY_PORTS = 3
gray-report: $(BUILD)/2_gpl.odb
	$(call run_pnr,scripts/gray_report.tcl,$(BUILD)/gray_report.log)
	sed -n '/^bus /,$$p' $(BUILD)/gray_report.log

# the same on the final layout with its extracted parasitics
final-gray-report: export GRAY_DB = $(FINAL).odb
final-gray-report: export GRAY_SPEF = $(FINAL).spef
final-gray-report: export GRAY_PORTS = 3
final-gray-report: $(FINAL).def
	$(call run_pnr,scripts/gray_report.tcl,$(BUILD)/final_gray_report.log)
	sed -n '/^bus /,$$p' $(BUILD)/final_gray_report.log

# scan enable tree and its timing in shift at SS and FF, on the final layout
scan-enable-report: export REPORT_LAYOUT = $(FINAL).odb
scan-enable-report: export REPORT_SPEF = $(FINAL).spef
scan-enable-report: $(FINAL).def
	REPORT_CORNER=SS $(call run_pnr,scripts/report_scan_enable.tcl,$(BUILD)/scan_enable_ss.log)
	grep '^scan enable:' $(BUILD)/scan_enable_ss.log
	REPORT_CORNER=FF $(call run_pnr,scripts/report_scan_enable.tcl,$(BUILD)/scan_enable_ff.log)
	grep '^scan enable:' $(BUILD)/scan_enable_ff.log

# spare cells of the final layout against those of the floorplan
spare-check: $(FINAL).def
	python3 scripts/check_spare_cells.py $(BUILD)/1_floorplan.def $(FINAL).def $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# offsets of the timestamp paths at SS and FF on the final layout, to be added to the compensation table
layout-offsets: $(FINAL).def
	FINAL=$(FINAL) OFFSET_CORNER=ss $(call run_pnr,scripts/layout_offsets.tcl,$(BUILD)/layout_offsets_ss.log)
	FINAL=$(FINAL) OFFSET_CORNER=ff $(call run_pnr,scripts/layout_offsets.tcl,$(BUILD)/layout_offsets_ff.log)
	$(PYTHON_EXE) scripts/layout_offsets_table.py $(BUILD)/layout_offsets_ss.log $(BUILD)/layout_offsets_ff.log runs/layout_offsets.rst
	grep -h '^offset ' $(BUILD)/layout_offsets_ss.log $(BUILD)/layout_offsets_ff.log

$(BUILD)/layout_offsets_%.log: $(FINAL).def scripts/layout_offsets.tcl $(LAYOUT_COMMON)
	FINAL=$(FINAL) OFFSET_CORNER=$* $(call run_pnr,scripts/layout_offsets.tcl,$@)

# compensation table of the hand-off, the calibration table with the layout offsets added
.PHONY: compensation netlist-calibration
COMPENSATION_TABLE := tests/cases/atoll_compensation.svh
compensation: $(BUILD)/views/$(DESIGN)_compensation.csv
$(BUILD)/views/$(DESIGN)_compensation.csv: $(COMPENSATION_TABLE) $(BUILD)/layout_offsets_ss.log $(BUILD)/layout_offsets_ff.log scripts/compensation_table.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/compensation_table.py $(COMPENSATION_TABLE) $(BUILD)/layout_offsets_ss.log $(BUILD)/layout_offsets_ff.log $@
	cat $@

# calibration test on the final netlist with the layout's delays at SS and FF, beside the RTL with the same seed
NETLIST_CALIBRATION_DIR ?= $(BUILD)/netlist_calibration
netlist-calibration: netlist-calibration-ss netlist-calibration-ff
netlist-calibration-%: $(FINAL).def
	mkdir -p $(NETLIST_CALIBRATION_DIR)/$*
	FINAL=$(FINAL) SDF_CORNER=$* SDF_OUT=$(NETLIST_CALIBRATION_DIR)/$*/atoll_tc.sdf \
	  $(call run_pnr,scripts/netlist_calibration.tcl,$(NETLIST_CALIBRATION_DIR)/$*/sdf.log)
	FINAL=$(FINAL) NETLIST_CALIBRATION_DIR=$(NETLIST_CALIBRATION_DIR)/$* scripts/netlist_calibration.sh \
	  $(NETLIST_CALIBRATION_DIR)/$*/atoll_tc.sdf $(NETLIST_CALIBRATION_DIR)/$*/sdf.log

EQUIV_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equiv
equiv: export EQUIV_NETLIST = $(BUILD)/2_gpl_equiv.v
equiv: $(BUILD)/2_gpl.odb
	$(call run_pnr,flow/equiv_netlist.tcl,$(BUILD)/equiv_netlist.log)
	$(call run_equiv,$(EQUIV_DIR),$(BUILD)/2_gpl_equiv.v)

# release 1.2's RTL, that of FOLD_BASE with the patches of its eco/ applied, against the synthesis of these sources
FOLD_BASE ?= 433ffa5
FOLD_SOURCES := build/fold_$(FOLD_BASE)
FOLD_RTL_FILES = $(addprefix $(FOLD_SOURCES)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FOLD_SOURCES)/design.json"))["files"]))'))
$(FOLD_SOURCES)/patched:
	rm -rf $(FOLD_SOURCES) && mkdir -p $(FOLD_SOURCES)
	git archive $(FOLD_BASE) design.json rtl tb tests/unit eco | tar -x -C $(FOLD_SOURCES)
	for patch in $(FOLD_SOURCES)/eco/*.patch; do patch -d $(FOLD_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	touch $@
equiv-fold: export EQUIV_SOURCE = $(SYNTH_NETLIST)
equiv-fold: export EQUIV_NETLIST = $(BUILD)/synth_equiv.v
equiv-fold: $(SYNTH_NETLIST) $(FOLD_SOURCES)/patched
	$(call run_pnr,flow/equiv_netlist.tcl,$(BUILD)/synth_equiv.log)
	$(MAKE) --no-print-directory equiv-fold-run RTL_FILES="$(FOLD_RTL_FILES)"
EQUIV_FOLD_DIR ?= $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equiv_fold
equiv-fold-run:
	$(call run_equiv,$(EQUIV_FOLD_DIR),$(BUILD)/synth_equiv.v)

EARLY_STAGE ?= 2_gpl
EARLY_OUT ?= build/flow/signoff_early
early: $(BUILD)/$(EARLY_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(EARLY_STAGE).def --out $(EARLY_OUT) -j $(THREADS)

# sign-off of the whole block, from synthesis to GDS and the hand-off views; SIGNOFF_RECORD=1 writes its figures to runs/signoff.csv.
# SIGNOFF_JOBS sets its parallel jobs apart from the flow's threads, which fix the layout, and SIGNOFF_RELEASE=1 applies the release bars.
SIGNOFF_JOBS ?= $(THREADS)
signoff: $(FINAL).gds views views-trial
	python3 scripts/power_sources.py $(FINAL).def $(BUILD)/power_sources.toml
	cmp $(BUILD)/power_sources.toml signoff/atoll_tc.power.toml || { echo "signoff/atoll_tc.power.toml does not match the final DEF's M7 straps"; exit 1; }
	status=0; signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out build/signoff/full -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release) || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# the project's own checks of what sign-off does not measure, on the final layout
own-checks: $(FINAL).def
	FINAL=$(FINAL) scripts/own_checks.sh

vt-mix utilization: export REPORT_LAYOUT = $(FINAL).odb
vt-mix: $(FINAL).def
	$(call run_pnr,scripts/report_vt_mix.tcl,$(BUILD)/vt_mix.log)
	sed -n '/^threshold flavours/,$$p' $(BUILD)/vt_mix.log

utilization: $(FINAL).def
	$(call run_pnr,scripts/report_utilization.tcl,$(BUILD)/utilization.log)
	sed -n '/^utilization of/,$$p' $(BUILD)/utilization.log

# trial of the 1.25 GHz grade through detailed placement in a build of its own, with its setup report and picture
TRIAL_BUILD := build/trial_1g25
trial-1g25:
	$(MAKE) --no-print-directory place GRADE=1250 BUILD=$(TRIAL_BUILD)
	$(MAKE) --no-print-directory script GRADE=1250 BUILD=$(TRIAL_BUILD) SCRIPT=flow/trial_report.tcl SCRIPT_LOG=$(TRIAL_BUILD)/trial_report.log
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/floorplan_picture.py -rd def_in=$(TRIAL_BUILD)/4_place.def -rd png=$(TRIAL_BUILD)/4_place.png
	sed -n '/^setup at SS/,/^20 worst/p' $(TRIAL_BUILD)/trial_4_place_SS.rpt

# the 1.25 GHz grade to GDS in build/atoll_tc_1g25 with no change for speed; its report gives the trial's endpoint
# classes after the tree and on the final layout at SS and FF, the trees, the flavours, utilization and the picture,
# and its timing is sign-off's timing group on that layout
GRADE_1250_BUILD := build/atoll_tc_1g25
GRADE_1250 = $(MAKE) --no-print-directory GRADE=1250
gds-1g25:
	$(GRADE_1250) gds
report-1g25: gds-1g25
	for stage in 4_place 5_cts final; do \
	  for corner in $$(test $$stage = 4_place && echo SS || echo SS FF); do \
	    TRIAL_STAGE=$$stage TRIAL_CORNER=$$corner $(GRADE_1250) script SCRIPT=flow/trial_report.tcl SCRIPT_LOG=$(GRADE_1250_BUILD)/trial_$${stage}_$${corner}.log; \
	    sed -n '/ at [SF][SF] after/,/^20 worst/p' $(GRADE_1250_BUILD)/trial_$${stage}_$${corner}.rpt; \
	  done; \
	done
	$(GRADE_1250) clock-report CLOCK_STAGE=5_cts
	$(GRADE_1250) clock-report CLOCK_STAGE=final
	$(GRADE_1250) vt-mix utilization final-picture
timing-1g25: gds-1g25
	signoff run signoff/atoll_tc_1g25.toml -D build=$(GRADE_1250_BUILD) --only timing --out build/signoff/timing_1g25 -j $(SIGNOFF_JOBS)

# every landing: synthesis through global placement, its checks, equivalence and the early sign-off
ci-flow:
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory gray-report
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early

# landing checks: sign-off's function checks, the flow through global placement, unit benches
.PHONY: ci unit check-reset-x own-checks signoff vt-mix utilization final-gray-report layout-offsets scan-enable-report spare-check
ci:
	scripts/ci.sh

unit:
	scripts/run_unit_tests.sh

check-reset-x:
	scripts/check_reset_x.sh

# hand-off views: abstract, timing models of each mode at SS and FF, netlist, parasitics, GDS and constraints
include flow/views.mk
.PHONY: views
