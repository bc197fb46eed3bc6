export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = helston_smt
export DESIGN_NICKNAME = helston_smt

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
