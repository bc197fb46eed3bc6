# INTEGRATION VIEWS
# The hand-off views of the final database, one OpenROAD session a corner or a mode. The flow's files are read
# only: the views follow them through a stamp of their checksums, and nothing here builds them.
VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 2
VIEWS_CORNERS ?= SS TT FF
VIEWS_MODES = func shift
VIEWS_SESSION = openroad -exit -no_init -threads $(VIEWS_THREADS)
export VIEWS_THREADS

VIEWS_DATABASE = $(FLOW_BUILD)/final.odb
VIEWS_SPEF = $(FINAL_SPEF)
VIEWS_SOURCES = $(VIEWS_DATABASE) $(VIEWS_SPEF) $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v
VIEWS_SETTINGS = flow/libraries.tcl flow/config.mk

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,helston_smt.gds helston_smt.lef helston_smt.v) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/liberty/helston_smt_$(corner).lib) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/helston_smt_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/helston_smt_$(mode)_$(corner).sdc))

.PHONY: views check-views check-views-case views-always
views-always:

views: $(VIEW_FILES)
	@du -h --apparent-size $(VIEW_FILES)

# SOURCES
$(VIEWS_WORK)/sources.txt: views-always
	@mkdir -p $(@D)/logs
	@for file in $(VIEWS_SOURCES); do test -f $$file || { echo "views: no $$file"; exit 1; }; done
	@md5sum $(VIEWS_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# COPIES
# The flow extracts with one set of rules, the kit's only one, and sign-off uses one extraction at every corner too,
# so each corner's SPEF is the routed database's own.
$(VIEWS_DIR)/helston_smt.gds: $(VIEWS_WORK)/sources.txt
	cp $(FLOW_BUILD)/final.gds $@

$(VIEWS_DIR)/helston_smt.v: $(VIEWS_WORK)/sources.txt
	cp $(FLOW_BUILD)/final.v $@

$(VIEWS_DIR)/spef/helston_smt_%.spef: $(VIEWS_WORK)/sources.txt
	@mkdir -p $(@D)
	cp $(VIEWS_SPEF) $@

# ABSTRACT
$(VIEWS_DIR)/helston_smt.lef: $(VIEWS_WORK)/sources.txt flow/abstract.tcl
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_OUTPUT=$@ $(VIEWS_SESSION) -log $(VIEWS_WORK)/logs/abstract.log \
	  flow/abstract.tcl

# CONSTRAINTS OF EACH MODE
# The committed constraints as the sign-off reads them, one corner a session, since each port budget counts from
# a register that lies nearest the mean clock arrival at that corner.
define mode_sdc
$(VIEWS_DIR)/sdc/helston_smt_$(1)_%.sdc: $(VIEWS_WORK)/sources.txt flow/mode_sdc.tcl $(VIEWS_SETTINGS) \
  $(wildcard constraints/*.sdc)
	@mkdir -p $$(@D)
	VIEWS_CORNER=$$* VIEWS_MODE=$(1) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUTPUT=$$@ \
	  $(VIEWS_SESSION) -log $(VIEWS_WORK)/logs/sdc_$(1)_$$*.log flow/mode_sdc.tcl
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call mode_sdc,$(mode))))

# CONSTRAINTS FOR THE TIMING MODEL AND THE PORT CHECK
# Functional mode without the ingress and egress budgets, whose clocks the model session deletes and the port
# check replaces, and without the boundary's driving cell, which write_timing_model would count into every arc.
# The model's variant also leaves out the output load: write_timing_model counts it once in each output's arrival
# and again in the output's load table, which put 17 ps on out_valid at SS.
$(VIEWS_WORK)/boundary.sdc: constraints/boundary.sdc
	@mkdir -p $(@D)
	test $$(grep -c '^set_driving_cell ' $<) -eq 1
	{ echo "# Written by flow/views.mk from $<, without its driving cell"; grep -v '^set_driving_cell ' $<; } > $@

$(VIEWS_WORK)/boundary_model.sdc: constraints/boundary.sdc
	@mkdir -p $(@D)
	test $$(grep -c '^set_driving_cell ' $<) -eq 1 && test $$(grep -c '^set_load ' $<) -eq 1
	{ echo "# Written by flow/views.mk from $<, without its driving cell and its output load"; \
	  grep -v '^set_driving_cell \|^set_load ' $<; } > $@

define func_variant
$(VIEWS_WORK)/$(1).sdc: constraints/func.sdc $(VIEWS_WORK)/$(2).sdc
	{ echo "# Written by flow/views.mk from $$<, with $(VIEWS_WORK)/$(2).sdc and no ingress or egress budget"; \
	  sed -e 's|^source constraints/boundary.sdc$$$$|source $(VIEWS_WORK)/$(2).sdc|' \
	    -e '/^source constraints\/\(ingress\|egress\)\.sdc$$$$/d' $$<; } > $$@.new
	test $$$$(grep -c '^source $(VIEWS_WORK)/$(2).sdc$$$$' $$@.new) -eq 1
	! grep -q '^source constraints/\(boundary\|ingress\|egress\)\.sdc' $$@.new
	! grep -q '^set_driving_cell' $$@.new $$$$(sed -n 's/^source \(constraints\/.*\.sdc\)$$$$/\1/p' $$@.new)
	mv $$@.new $$@
endef
$(eval $(call func_variant,func,boundary))
$(eval $(call func_variant,func_model,boundary_model))

# TIMING MODELS
$(VIEWS_DIR)/liberty/helston_smt_%.lib: $(VIEWS_WORK)/sources.txt $(VIEWS_WORK)/func_model.sdc \
  flow/timing_model.tcl $(VIEWS_SETTINGS)
	@mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc \
	  VIEWS_MODEL=$@ $(VIEWS_SESSION) -log $(VIEWS_WORK)/logs/timing_model_$*.log flow/timing_model.tcl

# PORT CHECK
# Each corner's model is read into a wrapper and its port arcs are held to the block's own timing at the same
# corner and on the same SPEF. The arithmetic is the same on both sides, so the only expected differences are the
# Liberty's rounding and the model's output tables, which reload each port's driver with the outside load alone
# and so read early by the driver's slope times the port wire's capacitance. 2 ps covers a wire of 0.5 fF.
VIEWS_TOLERANCE_PS ?= 2.0
VIEWS_MODEL_SESSION = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_LIBERTY_DIR ?= $(VIEWS_DIR)/liberty

$(VIEWS_WORK)/port_timing_%.txt: $(VIEWS_WORK)/sources.txt $(VIEWS_WORK)/func.sdc scripts/port_timing.tcl \
  $(VIEWS_SETTINGS)
	VIEWS_CORNER=$* VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_WORK)/func.sdc \
	  VIEWS_FIGURES=$@ $(VIEWS_SESSION) -log $(VIEWS_WORK)/logs/port_timing_$*.log scripts/port_timing.tcl

check-views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/port_timing_$(corner).txt)
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_MODEL=$(VIEWS_LIBERTY_DIR)/helston_smt_$$corner.lib \
	  VIEWS_FIGURES=$(VIEWS_WORK)/port_timing_$$corner.txt VIEWS_BOUNDARY=$(VIEWS_WORK)/boundary.sdc \
	  VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) VIEWS_WORK=$(VIEWS_WORK) $(VIEWS_MODEL_SESSION) scripts/check_views.tcl \
	    > $(VIEWS_WORK)/logs/check_views_$$corner.log 2>&1 || status=1; \
	  grep -E '^[A-Z]{2}( |: )|ERROR' $(VIEWS_WORK)/logs/check_views_$$corner.log; \
	  tail -n 1 $(VIEWS_WORK)/logs/check_views_$$corner.log | grep -q "^$$corner: .*: \(PASS\|FAIL\)$$" \
	    || { echo "$$corner: FAIL, the check did not finish, see $(VIEWS_WORK)/logs/check_views_$$corner.log"; status=1; }; \
	  tail -n 1 $(VIEWS_WORK)/logs/check_views_$$corner.log | grep -q "^$$corner: .*: PASS$$" || status=1; \
	done; exit $$status

# BAD MODEL
# A copy of the slow corner's model with 50 ps added to the setup of in_data[0]. The case passes only if the check
# fails on exactly that figure.
VIEWS_CASE = $(VIEWS_WORK)/case

check-views-case: $(VIEWS_WORK)/port_timing_SS.txt
	@mkdir -p $(VIEWS_CASE)
	python3 tests/cases/liberty_arc_offset.py $(VIEWS_DIR)/liberty/helston_smt_SS.lib \
	  $(VIEWS_CASE)/helston_smt_SS.lib 'in_data[0]' setup_rising 50
	@status=0; $(MAKE) -s check-views VIEWS_CORNERS=SS VIEWS_LIBERTY_DIR=$(VIEWS_CASE) > $(VIEWS_CASE)/check.log 2>&1 \
	  || status=$$?; \
	grep 'FAIL$$' $(VIEWS_CASE)/check.log; \
	test $$status -ne 0 || { echo "check-views-case: the check passed the bad model"; exit 1; }; \
	test "$$(grep -c '^SS .* FAIL$$' $(VIEWS_CASE)/check.log)" -eq 2 \
	  && grep -q '^SS in_data\[0\] setup rise .* FAIL$$' $(VIEWS_CASE)/check.log \
	  && grep -q '^SS in_data\[0\] setup fall .* FAIL$$' $(VIEWS_CASE)/check.log \
	  || { echo "check-views-case: the check failed on other figures, see $(VIEWS_CASE)/check.log"; exit 1; }
	@echo "check-views-case: pass, the check failed on the setup of in_data[0] alone"
