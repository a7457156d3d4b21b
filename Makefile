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

# Proof that mutant 104 (the zero test of dcu_cp's older-snoop count stuck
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

# Everything CI runs, in order
ci:
	bash scripts/ci.sh

# Sign-off in full, in both power configurations, and the own checks on the
# final database, from the committed files
signoff: final
	THREADS=$(THREADS) bash scripts/signoff_all.sh

clean:
	rm -rf build/flow build/signoff* build/xcheck* build/cells_bad
