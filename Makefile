# Helston-SMT build and checks

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/helston_smt.toml

.PHONY: all ci check-function check-early unit model signoff clean

all: ci

# FUNCTION
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage,faults -j 8 --out build/signoff/function

# UNIT BENCHES
unit:
	for script in tests/unit/*/run.sh; do bash $$script || exit 1; done

# UNIT TIMING
# A quick estimate of one unit's logic depth at SS, mapped alone and timed without wires.
UNIT_BUILD = build/unit_timing/$(UNIT)

.PHONY: unit-timing
unit-timing:
	@test -n "$(UNIT)" || { echo "unit-timing needs UNIT=module"; exit 1; }
	mkdir -p $(UNIT_BUILD)
	UNIT=$(UNIT) UNIT_BUILD=$(UNIT_BUILD) yosys -q -l $(UNIT_BUILD)/synth.log -c scripts/unit_timing.ys.tcl
	UNIT=$(UNIT) UNIT_BUILD=$(UNIT_BUILD) openroad -no_init -exit -threads 2 scripts/unit_timing.sta.tcl | tee $(UNIT_BUILD)/timing.rpt

-include flow/flow.mk
-include flow/backend.mk
-include flow/sizing.mk
-include protocol/model.mk
-include verif/verif.mk
-include scripts/checks.mk
-include scripts/gate_copies.mk
-include flow/views.mk
-include scripts/picture.mk
-include scripts/handoff.mk

# SIGN-OFF
# The flow to GDS from the committed files, the sign-off command in both modes with its figures recorded in
# runs/signoff.csv, the flow's corner reports and the project's own checks on the final database. Every step runs
# however the ones before it ended, and the target fails after the last one if any step failed.
SIGNOFF_CORES ?= 8

signoff: $(FLOW_BUILD)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow_build=$(FLOW_BUILD) --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k corners || status=1; \
	$(MAKE) -k checks CHECK_DATABASE=$(FLOW_BUILD)/final.odb CHECK_SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) check-scan SCAN_DATABASE=$(FLOW_BUILD)/final.odb || status=1; \
	$(MAKE) check-gate-copies CHECK_DATABASE=$(FLOW_BUILD)/final.odb || status=1; \
	$(MAKE) check-fourstate || status=1; \
	$(MAKE) check-fourstate FOURSTATE_NETLIST=$(FLOW_BUILD)/final.v FOURSTATE_BUILD=build/verif/fourstate_netlist \
	  || status=1; \
	exit $$status

# WORST PATHS
# The worst paths of each mode, corner and check from the sign-off's timing reports, for the run records.
SIGNOFF_TIMING ?= build/signoff/helston_smt/timing
WORST_PATHS ?= build/worst_paths.txt

.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_TIMING) $(WORST_PATHS)

# CONTINUOUS INTEGRATION
ci: check-function unit legalize check-floorplan check-early $(HANDOFF_CHECKS)

clean:
	rm -rf build/*
