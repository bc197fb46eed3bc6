# SIZING
# Hierarchical synthesis at one chunk width, rolled up by unit for the sizing record.
SIZING_WIDTH ?= 4
SIZING_BUILD := build/sizing/width_$(SIZING_WIDTH)

.PHONY: sizing
sizing:
	mkdir -p $(SIZING_BUILD)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(SIZING_BUILD) \
	  VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=4 \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 VERILOG_TOP_PARAMS="CHUNK_EVENTS $(SIZING_WIDTH)" \
	  do-yosys-canonicalize do-yosys
	python3 scripts/cells_by_unit.py $(SIZING_BUILD)/reports/asap7/helston_smt/base/synth_stat.txt \
	  | tee $(SIZING_BUILD)/cells_by_unit.txt
