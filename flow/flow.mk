# Clarkston-DCU physical flow through OpenROAD-flow-scripts

DCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(DCU_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dcu/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/dcu/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/dcu/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# extend it. DFFHQx4 has no scan twin, and the scan cells must stay usable
# for sizing once they are swapped in.
DCU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DCU_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS='$(DCU_DONT_USE)'

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts grt route final outline ci-place place-checks floorplan-check \
	floorplan-check-bad signoff-early stagger shift-hold clock-report picture flow-clean

# Stages
# ORFS does not track the outline, the hooks or the sourced constraints, so
# a change to any of them starts the floorplan again.
HOOKS = floorplan_pre scan_swap io_pins macro_place pdn scan_stitch place_post
PHYSICAL_INPUTS = $(DCU_ROOT)/flow/config.mk $(DCU_ROOT)/flow/outline.mk \
	$(patsubst %,$(DCU_ROOT)/flow/scripts/%.tcl,$(HOOKS)) $(wildcard $(DCU_ROOT)/flow/sdc/*.sdc)

$(FLOW_RESULTS)/physical_inputs.stamp: $(PHYSICAL_INPUTS)
	$(ORFS) clean_floorplan clean_place
	mkdir -p $(FLOW_RESULTS)
	touch $@

synth:
	$(ORFS) synth

floorplan: $(FLOW_RESULTS)/physical_inputs.stamp
	$(ORFS) floorplan

place: $(FLOW_RESULTS)/physical_inputs.stamp
	$(ORFS) place

# The clock tree hooks are not tracked by ORFS either, so a change to them
# starts the tree again.
CLOCK_INPUTS = $(patsubst %,$(DCU_ROOT)/flow/scripts/%.tcl,cts_pre cts_post grt_post)

$(FLOW_RESULTS)/clock_inputs.stamp: $(CLOCK_INPUTS)
	$(ORFS) clean_cts clean_route clean_finish
	mkdir -p $(FLOW_RESULTS)
	touch $@

cts: place $(FLOW_RESULTS)/clock_inputs.stamp
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

final: route
	$(ORFS) final

# One ORFS step on the results already in the build folder, without
# rebuilding the stages before it (resume-cts, resume-grt, resume-5_2_route)
resume-%:
	$(ORFS) do-$*

# Outline from the measured cell area of the last synthesis
outline: synth
	$(PYTHON) $(DCU_ROOT)/flow/floorplan.py \
		--netlist $(FLOW_RESULTS)/1_2_yosys.v \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--output $(DCU_ROOT)/flow/outline.mk

# Continuous integration: placement, the flow's own gates in every mode,
# then the floorplan and scan targets
MODES = flow func shift capture

ci-place: place
	$(MAKE) -f $(DCU_ROOT)/flow/flow.mk place-checks floorplan-check

place-checks: $(addprefix place-check-,$(MODES))

place-check-%:
	DCU_ROOT=$(DCU_ROOT) DCU_ODB=$(PLACE_ODB) FLOW_HOME=$(FLOW_HOME) \
	DCU_MODE=$* DCU_MODE_SDC=$(DCU_ROOT)/flow/sdc/dcu_$*.sdc \
		$(OPENROAD) -log $(FLOW_LOGS)/3_7_place_check_$*.log \
		$(DCU_ROOT)/flow/scripts/place_checks.tcl | grep -E '^(FAIL|PLACE CHECKS|Checked|.* WNS)'

PLACE_ODB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(FLOW_RESULTS)/dcu_scan_chains.json
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit -python $(DCU_ROOT)/scripts/check_floorplan.py \
	--config $(DCU_ROOT)/flow/config.mk

floorplan-check:
	$(CHECK_FLOORPLAN) --odb $(PLACE_ODB) --scan $(SCAN_CHAINS) --stage place \
		2>&1 | tee $(FLOW_LOGS)/3_8_floorplan_check.log

# The floorplan check must fail on a database broken on purpose: a macro
# turned away from its channel, a pin on the wrong edge and a short chain.
BAD = $(FLOW_WORK)/floorplan_bad
BAD_CASE = $(DCU_ROOT)/tests/cases/floorplan_bad

floorplan-check-bad:
	mkdir -p $(BAD)
	GOOD_ODB=$(PLACE_ODB) BAD_ODB=$(BAD)/3_place.odb $(OPENROAD) $(BAD_CASE)/mutate.tcl > $(BAD)/mutate.log
	$(PYTHON) $(BAD_CASE)/shorten_chain.py $(SCAN_CHAINS) $(BAD)/dcu_scan_chains.json
	if $(CHECK_FLOORPLAN) --odb $(BAD)/3_place.odb --scan $(BAD)/dcu_scan_chains.json \
		--stage place > $(BAD)/check.log 2>&1; then \
		echo "floorplan check passed a bad database"; exit 1; fi
	while read -r expected; do \
		grep -qF "$$expected" $(BAD)/check.log || { echo "missing failure: $$expected"; exit 1; }; \
	done < $(BAD_CASE)/expected.txt
	grep FAIL $(BAD)/check.log

# Early sign-off on the placed database
signoff-early:
	cd $(DCU_ROOT) && signoff run signoff/dcu.toml --early $(PLACE_ODB) --out $(DCU_ROOT)/build/signoff-early

# Delay of the shift stagger steps at TT, SS and FF
stagger:
	DCU_ODB=$(PLACE_ODB) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) $(DCU_ROOT)/flow/scripts/stagger_steps.tcl | grep step

# Hold in shift with the stagger as ideal latency, before the clock tree
shift-hold:
	DCU_ROOT=$(DCU_ROOT) DCU_ODB=$(PLACE_ODB) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) \
		-log $(FLOW_LOGS)/3_9_shift_hold.log $(DCU_ROOT)/flow/scripts/shift_hold.tcl | grep -E '^(Group|Shift hold|  +[0-9]+ )'

# Slack, and clock arrivals by stagger group and at the SRAM clock pins, once
# the tree is built (CLOCK_SDC=flow/sdc/dcu_func.sdc for one mode)
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SDC ?= $(FLOW_RESULTS)/4_cts.sdc

clock-report:
	DCU_ROOT=$(DCU_ROOT) DCU_ODB=$(CLOCK_ODB) DCU_SDC=$(CLOCK_SDC) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) \
		-log $(FLOW_LOGS)/4_2_clock_report.log $(DCU_ROOT)/flow/scripts/clock_report.tcl \
		| grep -E '^(Corner|Group|SRAM|Clock)'

# Picture of the placed design: macros, flops coloured by unit, other logic grey
picture:
	echo "read_db $(PLACE_ODB); source $(DCU_ROOT)/flow/scripts/picture_boxes.tcl" > $(FLOW_WORK)/picture.tcl
	DCU_BOXES=$(FLOW_WORK)/picture_boxes.tsv $(OPENROAD) $(FLOW_WORK)/picture.tcl > /dev/null
	$(PYTHON_EXE) $(DCU_ROOT)/flow/scripts/layout_picture.py --boxes $(FLOW_WORK)/picture_boxes.tsv \
		--output $(DCU_ROOT)/runs/placed.png

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/dcu/$(FLOW_VARIANT) \
		$(FLOW_WORK)/logs/asap7/dcu/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/asap7/dcu/$(FLOW_VARIANT) \
		$(FLOW_WORK)/objects/asap7/dcu/$(FLOW_VARIANT)
