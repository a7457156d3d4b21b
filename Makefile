# Clarkston-DCU build
SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 8
PLACE_ODB ?= build/flow/results/asap7/dcu/base/3_place.odb
OPENROAD_PY = openroad -no_init -no_splash -exit -python

.PHONY: all bench model xcheck xcheck-bad cells-check cells-check-bad checks checks-bad ci signoff clean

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
