# Helston-SMT build and checks

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/helston_smt.toml

.PHONY: all ci check-function check-early unit model signoff clean

all: ci

# FUNCTION
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/function

# UNIT BENCHES
unit:
	for script in tests/unit/*/run.sh; do bash $$script || exit 1; done

-include flow/flow.mk
-include flow/sizing.mk
-include protocol/model.mk

# CONTINUOUS INTEGRATION
ci: check-function legalize check-floorplan check-early

clean:
	rm -rf build/*
