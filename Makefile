# Clarkston-DCU build
SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 8

.PHONY: all bench early model xcheck checks ci signoff clean

all: place

# Flow stages (synth, floorplan, place, cts, route, final) and their checks
include flow/flow.mk

# Testbench, as sign-off runs it
bench:
	signoff run signoff/dcu.toml --only lock,design,bench --out build/signoff-bench

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Four-state reset check in Icarus
xcheck:
	bash scripts/xcheck.sh

# Own checks of the targets that sign-off does not measure
checks: xcheck floorplan-check

# Everything CI runs, in order
ci:
	bash scripts/ci.sh

# Full sign-off from a clean checkout
signoff: final
	signoff run signoff/dcu.toml -j $(THREADS)

clean:
	rm -rf build/flow build/signoff* build/xcheck
