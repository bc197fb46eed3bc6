HANDOFF_BUILD ?= build/handoff
HANDOFF_CHECKS = check-exceptions check-exceptions-case

.PHONY: exceptions check-exceptions check-exceptions-case clock-differences

# TIMING EXCEPTIONS
EXCEPTION_MODES = func=constraints/func.sdc shift=constraints/shift.sdc

exceptions:
	python3 scripts/exception_list.py --output doc/exceptions.rst $(EXCEPTION_MODES)

# The list is written again from the SDC files and must match the committed one.
check-exceptions:
	@python3 scripts/exception_list.py --output $(HANDOFF_BUILD)/exceptions.rst $(EXCEPTION_MODES)
	@diff -u doc/exceptions.rst $(HANDOFF_BUILD)/exceptions.rst \
	  || { echo "check-exceptions: FAIL, doc/exceptions.rst differs from the SDC files (make exceptions)"; exit 1; }
	@echo "check-exceptions: pass"

# The case holds a false path under a section label alone, so the list must stop on its missing reason.
EXCEPTION_CASE = tests/cases/exception_without_reason.sdc

check-exceptions-case:
	@mkdir -p $(HANDOFF_BUILD)
	@if python3 scripts/exception_list.py --output $(HANDOFF_BUILD)/exception_case.rst case=$(EXCEPTION_CASE) \
	  2> $(HANDOFF_BUILD)/exception_case.err; then \
	  echo "check-exceptions-case: FAIL, the list was written from $(EXCEPTION_CASE)"; exit 1; \
	fi
	@grep "^exception-list: FAIL, $(EXCEPTION_CASE):6: set_false_path has no written reason" \
	  $(HANDOFF_BUILD)/exception_case.err \
	  || { echo "check-exceptions-case: FAIL, not the expected message:"; cat $(HANDOFF_BUILD)/exception_case.err; exit 1; }
	@echo "check-exceptions-case: pass"

# CLOCK ARRIVAL DIFFERENCES
# One corner a session, since with several corners loaded a divided clock would mix them. checks.mk leaves
# CHECK_SPEF empty for placed databases, so the final extraction is the default here.
CHECK_DATABASE ?= $(FLOW_BUILD)/final.odb
DIFFERENCE_SPEF = $(or $(CHECK_SPEF),$(FINAL_SPEF))
DIFFERENCE_CORNERS = SS TT FF
DIFFERENCE_BUILD = $(HANDOFF_BUILD)/clock_differences
CLOCK_DIFFERENCES ?= runs/clock_differences.rst

clock-differences:
	@mkdir -p $(DIFFERENCE_BUILD)/logs
	@for corner in $(DIFFERENCE_CORNERS); do \
	  rm -f $(DIFFERENCE_BUILD)/$$corner.tsv; \
	  FLOW_CORNER=$$corner FLOW_THREADS=2 FLOW_DATABASE=$(CHECK_DATABASE) FLOW_SPEF=$(DIFFERENCE_SPEF) \
	    DIFFERENCE_OUTPUT=$(DIFFERENCE_BUILD)/$$corner.tsv openroad -exit -no_init -threads 2 \
	    -log $(DIFFERENCE_BUILD)/logs/$$corner.log scripts/clock_differences.tcl > /dev/null \
	    || { echo "clock-differences: FAIL, $$corner session, see $(DIFFERENCE_BUILD)/logs/$$corner.log"; exit 1; }; \
	  grep "FLW-0136" $(DIFFERENCE_BUILD)/logs/$$corner.log || true; \
	done
	python3 scripts/clock_differences_table.py $(CLOCK_DIFFERENCES) \
	  $(foreach corner,$(DIFFERENCE_CORNERS),$(DIFFERENCE_BUILD)/$(corner).tsv)
