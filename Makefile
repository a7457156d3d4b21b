# Clarkston-DCU build
SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 8
PLACE_ODB ?= build/flow/results/asap7/dcu/base/3_place.odb
OPENROAD_PY = openroad -no_init -no_splash -exit -python

.PHONY: all bench model cp-proof cp-proof-bad fence-bad xcheck xcheck-bad cells-check cells-check-bad checks checks-bad ci signoff clean

all: place

# Flow stages and their checks (synth, floorplan, place, ci-place,
# floorplan-check, signoff-early, stagger, shift-hold, picture)
include flow/flow.mk

# Testbench, as sign-off runs it
bench:
	signoff run signoff/dcu.toml --only lock,design,bench --out build/signoff-bench

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Proof that mutant 105 (the zero test of dcu_cp's older-snoop count stuck
# at 0) changes no output, and the same proof failing on a real change,
# without its rule on pops and on a window that breaks that rule
cp-proof:
	bash model/proof/run.sh

cp-proof-bad:
	mkdir -p build/verify
	for variant in PROOF_CHANGE=stuck1 PROOF_POPS=free PROOF_WINDOW=unblocked; do \
		log=build/verify/cp_proof_$${variant#*=}.log; \
		if env $$variant bash model/proof/run.sh > $$log; then \
			echo "proof passed with $$variant"; exit 1; fi; \
		cat $$log; \
		grep -q counterexample $$log || { echo "no counterexample with $$variant"; exit 1; }; \
	done

# Bench runs on RTL whose fence completes before its poison invalidations
# are sent, which the owed-set checks must fail
fence-bad:
	bash tests/cases/fence_bad/make_bad.sh build/verify/fence_bad/copy
	if BENCH_RTL_ROOT=build/verify/fence_bad/copy BENCH_OUT=build/verify/fence_bad/bench bash tb/run.sh \
		"+test=random +seed=1" "+test=random +seed=3" > build/verify/fence_bad/bench.log; then \
		echo "bench passed RTL whose fence completes early"; exit 1; fi
	cat build/verify/fence_bad/bench.log
	grep -q "owed to the fence, not acknowledged\|appeared after the response of the fence" build/verify/fence_bad/bench.log

# Four-state reset check in Icarus, and the same on RTL with a reset removed
xcheck:
	bash scripts/xcheck.sh

xcheck-bad:
	bash tests/cases/xcheck_bad/make_bad.sh build/xcheck_bad/copy
	if XCHECK_OUT=build/xcheck_bad XCHECK_RTL_ROOT=build/xcheck_bad/copy bash scripts/xcheck.sh; then \
		echo "four-state check passed RTL with a missing reset"; exit 1; fi

# SLVT and hold-buffer shares, and the same on a database broken on purpose
cells-check:
	$(OPENROAD_PY) scripts/check_cells.py --odb $(PLACE_ODB)

cells-check-bad:
	mkdir -p build/cells_bad
	$(OPENROAD_PY) tests/cases/cells_bad/make_bad.py $(PLACE_ODB) build/cells_bad/bad.odb > build/cells_bad/make.log
	if $(OPENROAD_PY) scripts/check_cells.py --odb build/cells_bad/bad.odb > build/cells_bad/check.log 2>&1; then \
		echo "cell check passed a bad database"; exit 1; fi
	while read -r expected; do \
		grep -qF "$$expected" build/cells_bad/check.log || { echo "missing failure: $$expected"; exit 1; }; \
	done < tests/cases/cells_bad/expected.txt
	grep FAIL build/cells_bad/check.log

# Own checks of the targets that sign-off does not measure, on the placed database
checks: xcheck floorplan-check cells-check stagger

# Each own check seen to fail on a bad input; the last three need the final
# database
checks-bad: xcheck-bad floorplan-check-bad cells-check-bad scan-sim-bad final-checks-bad views-check-bad

# Change of endpoint slack from global route to the routed, extracted
# database, from which HOLD_SLACK_MARGIN is set. The two sessions run side
# by side. The routed side is the database before the ECO (5_3_fillcell)
# with the SPEF that the ECO extracted from it, so that both sides hold one
# netlist; the final database differs by the ECO's swaps and buffers.
HOLD_RESULTS ?= build/flow/results/asap7/dcu/base
HOLD_GRT ?= $(HOLD_RESULTS)/5_1_grt
HOLD_ROUTED_ODB ?= $(HOLD_RESULTS)/5_3_fillcell.odb
HOLD_ROUTED_SDC ?= $(HOLD_RESULTS)/5_route.sdc
HOLD_ROUTED_SPEF ?= $(HOLD_RESULTS)/5_4_eco.spef
HOLD_DIR = build/hold-margin
HOLD_SLACKS = DCU_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 1 flow/scripts/hold_margin.tcl

.PHONY: hold-margin hold-margin-bad
hold-margin:
	mkdir -p $(HOLD_DIR)
	DCU_ODB=$(HOLD_GRT).odb DCU_SDC=$(HOLD_GRT).sdc DCU_SLACKS=$(HOLD_DIR)/grt.tsv \
		$(HOLD_SLACKS) > $(HOLD_DIR)/grt.log 2>&1 & grt=$$!; \
	DCU_ODB=$(HOLD_ROUTED_ODB) DCU_SDC=$(HOLD_ROUTED_SDC) DCU_SPEF=$(HOLD_ROUTED_SPEF) \
		DCU_SLACKS=$(HOLD_DIR)/routed.tsv $(HOLD_SLACKS) > $(HOLD_DIR)/routed.log 2>&1; routed=$$?; \
	wait $$grt || { tail -5 $(HOLD_DIR)/grt.log; exit 1; }; \
	[ $$routed -eq 0 ] || { tail -5 $(HOLD_DIR)/routed.log; exit 1; }
	python3 scripts/hold_margin.py --global-route $(HOLD_DIR)/grt.tsv --routed $(HOLD_DIR)/routed.tsv \
		| tee $(HOLD_DIR)/hold_margin.txt

# The comparison must fail on a routed slack file cut short
hold-margin-bad:
	head -n -1 $(HOLD_DIR)/routed.tsv > $(HOLD_DIR)/routed_cut.tsv
	if python3 scripts/hold_margin.py --global-route $(HOLD_DIR)/grt.tsv --routed $(HOLD_DIR)/routed_cut.tsv \
		> $(HOLD_DIR)/bad.log 2>&1; then echo "hold margin passed a cut slack file"; exit 1; fi
	grep -E '^(FAIL|MISSING)' $(HOLD_DIR)/bad.log

# Everything CI runs, in order
ci:
	bash scripts/ci.sh

# Sign-off in full, in both power configurations, and the own checks on the
# final database, from the committed files
signoff: final
	THREADS=$(THREADS) bash scripts/signoff_all.sh

clean:
	rm -rf build/flow build/signoff* build/xcheck* build/cells_bad
