# ----------------------------------------------------------------------
# Makefile  Leyburn-DSD synthesis and physical flow
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD    := build/flow
export FLOW_BUILD := $(BUILD)
THREADS  := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit
PYTHON   ?= $(PYTHON_EXE)

ORFS_WORK    := $(CURDIR)/$(BUILD)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/ihp-sg13g2/leyburn/base/1_2_yosys.v
ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)

RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))')
CONSTRAINTS := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
SETUP       := flow/setup.tcl

.PHONY: all synth floorplan scan pdn global_place place ci-flow check-constraints check-floorplan check-demo clean FORCE
all: gds

# ======================================================================
# Content stamps
# ======================================================================
# A stage reruns when the hash of its inputs changes. The .sum file is
# rewritten only then, so its date moves only with the content. The
# scratch file has the shell's number, since the views and the own checks
# walk the same stamps side by side.
define stamp
	@mkdir -p $(@D)
	@scratch=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$scratch; \
	if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi
endef

# Wall time and peak memory of each step go to stage_times.txt.
TIMES := $(BUILD)/reports/stage_times.txt
timed = /usr/bin/time -a -o $(TIMES) -f "$(1) %e %M"

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "== $(1)"
	$(call timed,$(1)) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
endef

# ======================================================================
# Synthesis
# ======================================================================
$(BUILD)/synth.sum: $(RTL_FILES) flow/config.mk FORCE
	$(stamp)

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ORFS) clean_synth > /dev/null
	$(call timed,synth) $(ORFS) $(ORFS_NETLIST) 2>&1 | tail -n 40
	cp $(ORFS_NETLIST) $@
	cp $(ORFS_WORK)/logs/ihp-sg13g2/leyburn/base/1_2_yosys.log $(BUILD)/logs/synth.log
	cp $(ORFS_WORK)/reports/ihp-sg13g2/leyburn/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	$(PYTHON) flow/count_cells.py $(BUILD)/reports/synth_stat.txt > $(BUILD)/reports/synth_cells.txt
	sed -nE 's/.*localparam +int +INTEGRATOR_WIDTH *= *([0-9]+).*/integrator    \1/p' \
	    $(filter %leyburn_pkg.sv,$(RTL_FILES)) >> $(BUILD)/reports/synth_cells.txt
	cat $(BUILD)/reports/synth_cells.txt

synth: $(BUILD)/synth.v

# ======================================================================
# Floorplan, scan replacement, power grid
# ======================================================================
$(BUILD)/floorplan.sum: $(BUILD)/synth.v flow/floorplan.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_stage,floorplan)

$(BUILD)/scan.sum: $(BUILD)/floorplan.odb flow/scan.tcl $(SETUP) FORCE
	$(stamp)
$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(call run_stage,scan)

$(BUILD)/pdn.sum: $(BUILD)/scan.odb flow/pdn.tcl $(SETUP) FORCE
	$(stamp)
$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
	$(call run_stage,pdn)

floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb

# ======================================================================
# Placement
# ======================================================================
$(BUILD)/global_place.sum: $(BUILD)/pdn.odb flow/global_place.tcl flow/stitch.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/global_place.odb: $(BUILD)/global_place.sum
	$(call run_stage,global_place)

$(BUILD)/place.sum: $(BUILD)/global_place.odb flow/place.tcl flow/timing.tcl flow/image.py $(SETUP) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call run_stage,place)
	MODE=func  $(call timed,place_report_func) $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/timing_func.log
	MODE=shift $(call timed,place_report_shift) $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/timing_shift.log
	$(PYTHON) flow/image.py $(BUILD)/place.def $(BUILD)/reports/place.png
	$(PYTHON) flow/unit_image.py $(BUILD)/place.def $(BUILD)/reports/place_units.png

global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

# ======================================================================
# Clock trees, routing, ECO and the final database
# ======================================================================
ROUTE_THREADS := 12

$(BUILD)/cts.sum: $(BUILD)/place.odb flow/cts.tcl flow/hang.tcl flow/tree_size.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_stage,cts)
	MODE=func  STAGE=cts $(call timed,cts_report_func) $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/timing_cts_func.log
	MODE=shift STAGE=cts $(call timed,cts_report_shift) $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/timing_cts_shift.log

$(BUILD)/route.sum: $(BUILD)/cts.odb flow/route.tcl flow/macro_pins.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/route.odb: $(BUILD)/route.sum
	$(MAKE) --no-print-directory THREADS=$(ROUTE_THREADS) route-stage
route-stage:
	$(call run_stage,route)

# Three ECO rounds on sign-off's extraction, each saved, so that a stopped
# run resumes at the round it stopped in.
ECO_INPUTS := flow/eco.tcl flow/eco_hang.tcl flow/gray_balance.tcl flow/hang.tcl flow/tree_size.tcl flow/extract.tcl flow/macro_pins.tcl $(SETUP) $(CONSTRAINTS)

$(BUILD)/eco_hang.sum: $(BUILD)/route.odb $(ECO_INPUTS) FORCE
	$(stamp)
$(BUILD)/eco_hang.odb: $(BUILD)/eco_hang.sum
	$(MAKE) --no-print-directory SOURCE_STAGE=route MODE=hang TARGET_STAGE=eco_hang eco-round

$(BUILD)/eco_shift.sum: $(BUILD)/eco_hang.odb $(ECO_INPUTS) FORCE
	$(stamp)
$(BUILD)/eco_shift.odb: $(BUILD)/eco_shift.sum
	$(MAKE) --no-print-directory SOURCE_STAGE=eco_hang MODE=shift TARGET_STAGE=eco_shift eco-round

$(BUILD)/eco_func.sum: $(BUILD)/eco_shift.odb $(ECO_INPUTS) FORCE
	$(stamp)
$(BUILD)/eco_func.odb: $(BUILD)/eco_func.sum
	$(MAKE) --no-print-directory SOURCE_STAGE=eco_shift MODE=func TARGET_STAGE=eco_func eco-round

$(BUILD)/eco.sum: $(BUILD)/eco_func.odb $(ECO_INPUTS) FORCE
	$(stamp)
$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(MAKE) --no-print-directory SOURCE_STAGE=eco_func MODE=func TARGET_STAGE=eco eco-round

eco-round:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE=$(SOURCE_STAGE) $(call timed,extract_$(SOURCE_STAGE)) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract_$(SOURCE_STAGE).log
	$(call timed,$(TARGET_STAGE)) openroad -no_init -threads $(ROUTE_THREADS) -exit flow/eco.tcl 2>&1 | tee $(BUILD)/logs/$(TARGET_STAGE).log

$(BUILD)/final.sum: $(BUILD)/eco.odb flow/finish.tcl $(SETUP) FORCE
	$(stamp)
$(BUILD)/final.odb: $(BUILD)/final.sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	SOURCE_STAGE=eco $(call timed,finish) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/finish.log
	for mode in func shift; do \
	    MODE=$$mode STAGE=final SPEF=$(BUILD)/final $(call timed,final_report_$$mode) $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/timing_final_$$mode.log || exit 1; \
	done
	$(PYTHON) flow/image.py $(BUILD)/final.def $(BUILD)/reports/final.png

$(BUILD)/gds.sum: $(BUILD)/final.odb flow/gds.sh flow/metal_fill.py flow/fill.py FORCE
	$(stamp)
$(BUILD)/final.gds: $(BUILD)/gds.sum
	@mkdir -p $(BUILD)/reports
	$(call timed,gds) flow/gds.sh $(BUILD)

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
.PHONY: cts route eco final gds route-stage eco-round

# ======================================================================
# Hand-off views
# ======================================================================
# One session for each corner and mode: with several corners loaded the
# fast view would get the slow delays.
VIEWS := $(BUILD)/views
.PHONY: views
views: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef $(VIEWS)/
	for corner in slow typ fast; do \
	    VIEW=liberty CORNER=$$corner MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_lib_$$corner.log || exit 1; \
	done
	for mode in func shift; do \
	    VIEW=sdc MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_sdc_$$mode.log || exit 1; \
	done
	VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_lef.log
	$(PYTHON) flow/view_digest.py $(VIEWS) | tee $(BUILD)/reports/view_digests.txt

# Compares the views with an earlier set (OLD=folder), ignoring the GDS
# time stamps and the SPEF *DATE line.
.PHONY: compare-views
compare-views:
	$(PYTHON) flow/view_digest.py $(OLD) $(VIEWS)

# ======================================================================
# Own checks on the routed chip
# ======================================================================
# Insertion delay and skew in each mode, Gray bus spread and delay,
# internal slew, utilization, scan shift and the four-state reset check
# on the final netlist, each of the first four shown failing on a bad
# input, and the bit-exactness proof with its planted faults.
.PHONY: check-clocks check-gray check-slew check-top-layer check-antenna-strict check-utilization check-scan-final check-xcheck-final own-demo own-checks
check-clocks: $(BUILD)/final.odb
	for mode in func shift; do \
	    STAGE=final MODE=$$mode SPEF=$(BUILD)/final REPORT=$(BUILD)/reports/clocks_$$mode.txt \
	        $(OPENROAD) flow/clock_check.tcl 2>&1 | tee $(BUILD)/logs/clocks_$$mode.log || exit 1; \
	done

check-gray: $(BUILD)/final.odb
	STAGE=final SPEF=$(BUILD)/final REPORT=$(BUILD)/reports/gray.txt \
	    $(OPENROAD) flow/gray_check.tcl 2>&1 | tee $(BUILD)/logs/gray.log

check-slew: $(BUILD)/final.odb
	STAGE=final REPORT=$(BUILD)/reports/slew.txt \
	    $(OPENROAD) flow/slew_check.tcl 2>&1 | tee $(BUILD)/logs/slew.log

check-top-layer: $(BUILD)/final.odb
	$(PYTHON) flow/top_layer_check.py $(BUILD)/final.def

# The kit's antenna deck without credit for diodes that only a higher
# metal joins, on the merged GDS (about 20 minutes)
check-antenna-strict: $(BUILD)/final.gds
	flow/antenna_strict.sh $(BUILD)
	$(PYTHON) flow/antenna_judge.py $(BUILD)/antenna_strict/report.lyrdb | tee $(BUILD)/reports/antenna_strict.txt

check-utilization: $(BUILD)/final.odb
	REPORT=$(BUILD)/reports/utilization.txt $(OPENROAD) flow/utilization_check.tcl 2>&1 | tee $(BUILD)/logs/utilization.log

check-scan-final: $(BUILD)/final.odb
	tests/scan/run_shift.sh $(CURDIR)/$(BUILD)/final.v $(CURDIR)/$(BUILD)/logs/global_place.log

check-xcheck-final: $(BUILD)/final.odb
	tests/scan/run_xcheck.sh $(CURDIR)/$(BUILD)/final.v

own-demo: $(BUILD)/final.odb
	flow/own_demo.sh final

# Setup and hold slack of every clock gate enable, with the worst paths
.PHONY: report-gate-paths
report-gate-paths: $(BUILD)/final.odb
	REPORT=$(BUILD)/reports/gate_paths.txt $(OPENROAD) flow/gate_paths.tcl 2>&1 | tee $(BUILD)/logs/gate_paths.log

# Every own check runs even when an earlier one fails; the target fails
# if any did.
own-checks:
	@failed=""; \
	for target in check-clocks check-gray check-slew check-top-layer check-antenna-strict check-utilization check-scan-final check-xcheck-final own-demo bitexact bitexact-plants; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# ======================================================================
# Sign-off
# ======================================================================
# Builds the chip from the committed files to GDS, then writes the views
# and runs the whole sign-off and the own checks side by side. Every part
# always runs; the target fails if any did.
SIGNOFF_JOBS := 8

.PHONY: signoff
signoff: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@( $(call timed,views) $(MAKE) --no-print-directory views > $(BUILD)/logs/views.log 2>&1; \
	   echo $$? > $(BUILD)/reports/views.status ) & \
	( $(call timed,own_checks) $(MAKE) --no-print-directory own-checks > $(BUILD)/logs/own_checks.log 2>&1; \
	   echo $$? > $(BUILD)/reports/own_checks.status ) & \
	$(call timed,signoff) signoff run signoff/leyburn.toml -j $(SIGNOFF_JOBS) > $(BUILD)/reports/signoff.log 2>&1; \
	echo $$? > $(BUILD)/reports/signoff.status; \
	wait; \
	$(MAKE) --no-print-directory pad-exit-report > $(BUILD)/logs/pad_exit.log 2>&1; \
	echo $$? > $(BUILD)/reports/pad_exit.status; \
	tail -n 3 $(BUILD)/logs/own_checks.log; \
	grep -E '^SIGNOFF' $(BUILD)/reports/signoff.log; \
	for part in views own_checks signoff pad_exit; do \
	    echo "$$part exit $$(cat $(BUILD)/reports/$$part.status)"; \
	done; \
	grep -qx 0 $(BUILD)/reports/views.status && grep -qx 0 $(BUILD)/reports/own_checks.status && \
	    grep -qx 0 $(BUILD)/reports/signoff.status && grep -qx 0 $(BUILD)/reports/pad_exit.status

# Pad.fR markers of the kit's deck in the sign-off DRC report. The rule
# is a recommended one, and the command does not count it.
.PHONY: pad-exit-report
pad-exit-report:
	$(PYTHON) flow/pad_exit_report.py build/signoff/leyburn/drc/back.lyrdb | tee $(BUILD)/reports/pad_exit.txt

# ======================================================================
# CI
# ======================================================================
check-floorplan: $(BUILD)/global_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

check-constraints: $(BUILD)/global_place.odb
	MODE=func  STAGE=global_place $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/check_func.log
	MODE=shift STAGE=global_place $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/check_shift.log

ci-flow: check-constraints check-floorplan

# Each check is run once on a damaged copy and must fail there.
check-demo: $(BUILD)/global_place.odb
	flow/check_demo.sh

clean:
	rm -rf $(BUILD)

FORCE:

# ======================================================================
# Register groups, enable duty and power split
# ======================================================================
# Reads a finished build (POWER_FROM, holding flow/ and signoff/leyburn/)
# and writes under build/power. The enable duty comes from the workload
# run on the flattened core, so the RTL of this tree must be the one that
# the build was made from.
POWER_FROM    ?= build
POWER_SIGNOFF := $(POWER_FROM)/signoff/leyburn
POWER_OUT     := build/power

.PHONY: power-groups
power-groups:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) flow/flop_units.py --synth $(POWER_FROM)/flow/synth.v --final $(POWER_FROM)/flow/final.v \
	    --report $(POWER_SIGNOFF)/report.json --out $(POWER_OUT)
	$(PYTHON) flow/enable_groups.py --out $(POWER_OUT)/groups --jobs $(THREADS)
	$(PYTHON) flow/power_groups.py --signoff $(POWER_SIGNOFF) --groups $(POWER_OUT)/groups --out $(POWER_OUT)
	SIGNOFF=$(POWER_SIGNOFF) ODB=$(POWER_FROM)/flow/final.odb SPEF=$(POWER_FROM)/flow/final.spef OUT=$(POWER_OUT) \
	    $(OPENROAD) flow/clock_split.tcl 2>&1 | tee $(POWER_OUT)/clock_split.log
	grep -q '^CLOCK SPLIT FINISHED' $(POWER_OUT)/clock_split.log
	$(PYTHON) flow/clock_split.py --split $(POWER_OUT) --signoff $(POWER_SIGNOFF)

# Each of the scripts above run once on a bad input, where it must fail.
.PHONY: power-demo
power-demo:
	PYTHON=$(PYTHON) flow/power_demo.sh $(POWER_FROM)

# ======================================================================
# Clock trees by level
# ======================================================================
# Reads a build (TREE_FROM, holding flow/ and, for power, signoff/leyburn/
# with its activity) at stage TREE_STAGE: the final database with its
# extraction, or a tree-stage database with placement estimates. Writes
# the tables, their summary and the CORE_CLK picture under TREE_OUT.
TREE_FROM  ?= build
TREE_STAGE ?= final
TREE_OUT   ?= build/tree
TREE_CAPTION ?= $(TREE_STAGE)
TREE_SPEF   = $(if $(filter final,$(TREE_STAGE)),$(TREE_FROM)/flow/final)
TREE_ACTIVITY = $(wildcard $(TREE_FROM)/signoff/leyburn/activity/activity.tcl)

.PHONY: tree-report
# Worst paths and endpoint margins of a finished build's final database:
# make slack-profile PROFILE_FROM=folder PROFILE_OUT=file PROFILE_LABEL="..."
PROFILE_FROM  ?= $(BUILD)
PROFILE_OUT   ?= $(BUILD)/flow/reports/slack_profile.txt
PROFILE_LABEL ?= flow/slack_profile.tcl on the final database in $(PROFILE_FROM), one corner a session with that corner's extraction; generated, not edited.
slack-profile:
	THREADS=$(THREADS) flow/slack_profile.sh $(PROFILE_FROM)/flow $(PROFILE_OUT) "$(PROFILE_LABEL)"

tree-report:
	@mkdir -p $(TREE_OUT)
	FLOW_BUILD=$(TREE_FROM)/flow STAGE=$(TREE_STAGE) SPEF=$(TREE_SPEF) OUT=$(TREE_OUT) ACTIVITY=$(TREE_ACTIVITY) \
	    $(OPENROAD) flow/tree_report.tcl 2>&1 | tee $(TREE_OUT)/tree_report.log
	grep -q '^TREE REPORT FINISHED' $(TREE_OUT)/tree_report.log
	$(PYTHON) flow/tree_summary.py $(TREE_OUT) --levels | tee $(TREE_OUT)/tree_summary.txt
	$(PYTHON) flow/tree_image.py $(TREE_OUT)/tree_cells.tsv CORE_CLK $(TREE_OUT)/core_clk_tree.png "$(TREE_CAPTION)"

# Each of the scripts above run once on a bad input, where it must fail.
.PHONY: tree-demo
tree-demo:
	PYTHON=$(PYTHON) flow/tree_demo.sh $(TREE_OUT)

# ======================================================================
# Tests run on every landing
# ======================================================================
.PHONY: ci
ci:
	tests/run_ci.sh

# ======================================================================
# Own checks on the placed netlist
# ======================================================================
.PHONY: check-scan check-xcheck
check-scan: $(BUILD)/place.odb
	tests/scan/run_shift.sh $(BUILD)/place.v $(BUILD)/logs/global_place.log

check-xcheck: $(BUILD)/place.odb
	tests/scan/run_xcheck.sh $(BUILD)/place.v

# ======================================================================
# Bit-exactness with release 1.0.1
# ======================================================================
# bitexact-reference rewrites the committed archive of rtl/ at 161249b.
BITEXACT := build/bitexact

.PHONY: bitexact bitexact-plants bitexact-reference
bitexact:
	@mkdir -p $(BITEXACT)
	BITEXACT_BUILD=$(CURDIR)/$(BITEXACT) tests/bitexact/prove.sh 2>&1 | tee $(BITEXACT)/prove.log

bitexact-plants:
	@mkdir -p $(BITEXACT)
	BITEXACT_BUILD=$(CURDIR)/$(BITEXACT) tests/bitexact/plants.sh 2>&1 | tee $(BITEXACT)/plants.log

bitexact-reference:
	git archive 161249b rtl | gzip -n > tests/bitexact/reference_1_0_1.tar.gz
