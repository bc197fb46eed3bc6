CHECK_DATABASE ?= $(FLOW_BUILD)/final.odb
GATE_COPIES_BUILD ?= build/checks/gate_copies
GATE_COPIES_SESSION = openroad -exit -no_init -threads 2

.PHONY: check-gate-copies check-gate-copies-case

# CLOCK GATE COPIES
check-gate-copies:
	@mkdir -p $(GATE_COPIES_BUILD)
	CHECK_DATABASE=$(CHECK_DATABASE) $(GATE_COPIES_SESSION) -log $(GATE_COPIES_BUILD)/check_gate_copies.log \
	  scripts/check_gate_copies.tcl

# BAD INPUT
# One copy's enable is moved to another gate's, and the case passes only on the check's line for that pin.
GATE_COPIES_CASE = $(GATE_COPIES_BUILD)/gate_copy_enable.odb

check-gate-copies-case:
	@mkdir -p $(GATE_COPIES_BUILD)
	CASE_INPUT=$(CHECK_DATABASE) CASE_OUTPUT=$(GATE_COPIES_CASE) $(GATE_COPIES_SESSION) \
	  -log $(GATE_COPIES_BUILD)/gate_copy_enable.log tests/cases/gate_copy_enable.tcl
	$(MAKE) -s check-gate-copies CHECK_DATABASE=$(GATE_COPIES_CASE) GATE_COPIES_BUILD=$(GATE_COPIES_BUILD)/case \
	  | grep "^check-gate-copies: FAIL, ENA of "
