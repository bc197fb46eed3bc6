FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
export FLOW_BUILD FLOW_THREADS
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# The platform's list of cells to avoid is replaced here, on make's command line, where it holds. DFFHQx4 has no scan
# twin, so synthesis must map every flop to DFFHQN.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
  VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/helston_smt/base

# Each session's wall time and peak resident memory are added to the build's stage times.
STAGE_TIMES = $(FLOW_BUILD)/logs/stage_times.txt
OPENROAD_STAGE = /usr/bin/time -a -o $(STAGE_TIMES) -f "%C: %e s, %M kB peak" \
  openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_SETTINGS := flow/common.tcl flow/libraries.tcl flow/config.mk $(wildcard constraints/*.sdc)

# CONTENT STAMPS
# A stage's stamp lists the checksums of its inputs and is rewritten only when one of them changes, so a stage runs
# again only when the content of its inputs does, whatever their dates.
define flow_stamp
$(FLOW_BUILD)/$(1).inputs: $(2) flow-always
	@mkdir -p $$(@D)/logs
	@{ md5sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_stamp,synth,$(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl flow/synth.tcl,$(SYNTH_DONT_USE)))
$(eval $(call flow_stamp,floorplan,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,scan_swap,$(FLOW_BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,place,$(FLOW_BUILD)/scan_swap.odb flow/place.tcl $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,scan_stitch,$(FLOW_BUILD)/place.odb flow/scan_stitch.tcl $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,detail_place,$(FLOW_BUILD)/scan_stitch.odb flow/detail_place.tcl $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,legalize,$(FLOW_BUILD)/scan_stitch.odb flow/legalize.tcl $(FLOW_SETTINGS)))

.PHONY: flow-always
flow-always:

# SYNTHESIS
.PHONY: synth
synth: $(FLOW_BUILD)/1_synth.v

# The two steps are separate calls, since ORFS's do- targets name no prerequisite: under make -j they would run side
# by side, and the second would start before the first has written its RTLIL.
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.inputs
	$(ORFS_MAKE) do-yosys-canonicalize
	$(ORFS_MAKE) do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OWN STAGES
# Each stage reads the previous database and writes its own once its checks pass. The shift mode's constraints are
# checked in a session of their own, and a stage whose database fails them loses it.
FLOW_STAGES := floorplan scan_swap place scan_stitch detail_place legalize

.PHONY: $(FLOW_STAGES)
$(foreach stage,$(FLOW_STAGES),$(eval $(stage): $(FLOW_BUILD)/$(stage).odb))

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.inputs
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/$*.log flow/$*.tcl
	FLOW_MODE=shift FLOW_DATABASE=$@ $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/$*_shift.log flow/check_mode.tcl \
	  || { rm -f $@; exit 1; }

# FLOORPLAN AND SCAN CHECK
# CI checks the global placement with its chains stitched and its cells legalized, since the repair of
# detailed placement does not yet finish in the time that CI has.
PLACED_DATABASE ?= $(FLOW_BUILD)/legalize.odb

.PHONY: check-floorplan
check-floorplan: $(PLACED_DATABASE) scripts/check_floorplan.tcl
	FLOW_DATABASE=$< $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# EARLY SIGN-OFF
.PHONY: check-early
check-early: $(PLACED_DATABASE)
	signoff run $(SIGNOFF_CONFIG) -D flow_build=$(FLOW_BUILD) --early $< --out build/signoff/early
