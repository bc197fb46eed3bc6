VERIF_BUILD := build/verif
VERIF_THREADS := 3

# The kit has Verilog models of its RVT cells only. Icarus reads them as they are, with the specify blocks ignored.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(addprefix $(KIT_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MACRO_MODELS := $(wildcard macros/*.sv)

.PHONY: check-fourstate check-fourstate-case check-scan coverage check-kit-models

check-kit-models:
	@for model in $(KIT_MODEL_FILES); do \
	  test -f $$model || { echo "no kit cell model $$model (is FLOW_HOME set?)"; exit 1; }; \
	done

# FOUR-STATE SIMULATION
# FOURSTATE_RTL names another folder of the same RTL files, such as a copy with a fault put in. FOURSTATE_NETLIST
# takes a gate netlist instead, with its LVT and SLVT cells simulated by the RVT models as in check-scan.
FOURSTATE_RTL ?= rtl
FOURSTATE_NETLIST ?=
FOURSTATE_BUILD ?= $(VERIF_BUILD)/fourstate
FOURSTATE_DESIGN = $(if $(FOURSTATE_NETLIST),$(FOURSTATE_BUILD)/netlist_rvt.v,$(wildcard $(FOURSTATE_RTL)/*.sv))

# The final netlist of about 140,000 cells took 18 s and 2.2 GB to compile and up to 250 s to simulate in Icarus,
# which runs on one thread. The RTL simulates in under 10 s.
FOURSTATE_TIMEOUT ?= $(if $(FOURSTATE_NETLIST),900,60)

check-fourstate: check-kit-models
	@mkdir -p $(FOURSTATE_BUILD)
	@rm -f $(FOURSTATE_BUILD)/netlist_rvt.v $(FOURSTATE_BUILD)/sim.vvp $(FOURSTATE_BUILD)/sim.log
	@if [ -n "$(FOURSTATE_NETLIST)" ]; then \
	  test -f "$(FOURSTATE_NETLIST)" || { echo "check-fourstate: no netlist $(FOURSTATE_NETLIST)"; exit 1; }; \
	  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /g' $(FOURSTATE_NETLIST) >$(FOURSTATE_BUILD)/netlist_rvt.v; \
	else \
	  test -f $(FOURSTATE_RTL)/helston_smt.sv || { echo "check-fourstate: no helston_smt.sv in $(FOURSTATE_RTL)"; exit 1; }; \
	fi
	@status=0; timeout 120 iverilog -g2012 -s fourstate_tb -o $(FOURSTATE_BUILD)/sim.vvp verif/fourstate_tb.sv \
	  $(FOURSTATE_DESIGN) $(MACRO_MODELS) $(KIT_MODEL_FILES) >$(FOURSTATE_BUILD)/build.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    grep -v 'Timing checks are not supported' $(FOURSTATE_BUILD)/build.log | tail -n 20; \
	    echo "check-fourstate: Icarus cannot compile the design (status $$status)"; exit 1; \
	  fi
	@grep 'sorry' $(FOURSTATE_BUILD)/build.log | grep -v -F '$(KIT_MODELS)' || true
	@status=0; timeout $(FOURSTATE_TIMEOUT) vvp -n $(FOURSTATE_BUILD)/sim.vvp >$(FOURSTATE_BUILD)/sim.log 2>&1 \
	  || status=$$?; \
	  grep '^FOURSTATE' $(FOURSTATE_BUILD)/sim.log; \
	  if [ $$status -eq 124 ]; then echo "check-fourstate: vvp timed out after $(FOURSTATE_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "check-fourstate: vvp ended with status $$status"; exit 1; fi; \
	  if grep -q -e '^FOURSTATE FAIL' -e '^FOURSTATE ERROR' $(FOURSTATE_BUILD)/sim.log \
	     || [ "$$(grep '^FOURSTATE' $(FOURSTATE_BUILD)/sim.log | tail -n 1)" != "FOURSTATE PASS" ]; then \
	    echo "check-fourstate: failed, see $(FOURSTATE_BUILD)/sim.log"; exit 1; \
	  fi

# BAD NETLIST
# A copy of FOURSTATE_NETLIST in which the out_valid register takes its D from its own QN, so it has no reset and
# never leaves X. The case passes only if the check fails on out_valid at the first sample after the release of
# rst_n, because a netlist can fail the check for reasons of its own.
FOURSTATE_CASE = $(FOURSTATE_BUILD)/case

check-fourstate-case:
	@test -n "$(FOURSTATE_NETLIST)" || { echo "check-fourstate-case needs FOURSTATE_NETLIST"; exit 1; }
	@test -f "$(FOURSTATE_NETLIST)" || { echo "check-fourstate-case: no netlist $(FOURSTATE_NETLIST)"; exit 1; }
	@mkdir -p $(FOURSTATE_CASE)
	python3 tests/cases/register_without_reset.py $(FOURSTATE_NETLIST) $(FOURSTATE_CASE)/netlist_cut.v u_egress.out_valid
	@status=0; $(MAKE) -s check-fourstate FOURSTATE_NETLIST=$(FOURSTATE_CASE)/netlist_cut.v \
	  FOURSTATE_BUILD=$(FOURSTATE_CASE) >$(FOURSTATE_CASE)/check.log 2>&1 || status=$$?; \
	  grep -e '^FOURSTATE FAIL' -e '^check-fourstate' $(FOURSTATE_CASE)/check.log; \
	  test $$status -ne 0 || { echo "check-fourstate-case: the check passed the bad netlist"; exit 1; }; \
	  grep -q '^FOURSTATE ERROR .*(1 after the release of rst_n), posedge clk_core: out_valid = x$$' \
	    $(FOURSTATE_CASE)/sim.log \
	    || { echo "check-fourstate-case: the check did not fail on out_valid, see $(FOURSTATE_CASE)/check.log"; exit 1; }
	@echo "check-fourstate-case: pass, the check failed on out_valid from the release of rst_n"

# SCAN SHIFT SIMULATION
# The netlist is written from SCAN_DATABASE, or SCAN_NETLIST is taken as it is. Its chains are traced from scan_in
# through every SI pin to scan_out, and the flush is checked against the traced lengths. The threshold flavours share
# their function, so LVT and SLVT cells are simulated with the RVT models.
SCAN_DATABASE ?= $(PLACED_DATABASE)
SCAN_NETLIST ?=
SCAN_BUILD ?= $(VERIF_BUILD)/scan
SCAN_SOURCE = $(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(SCAN_BUILD)/netlist.v)

check-scan: check-kit-models
	@mkdir -p $(SCAN_BUILD)
	@rm -f $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/netlist_rvt.v $(SCAN_BUILD)/chains.txt $(SCAN_BUILD)/sim.vvp $(SCAN_BUILD)/sim.log
	@if [ -n "$(SCAN_NETLIST)" ]; then test -f "$(SCAN_NETLIST)" || { echo "check-scan: no netlist $(SCAN_NETLIST)"; exit 1; }; \
	  else test -f "$(SCAN_DATABASE)" || { echo "check-scan: no database '$(SCAN_DATABASE)'"; exit 1; }; fi
	@status=0; SCAN_BUILD=$(SCAN_BUILD) SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$(SCAN_NETLIST) \
	  timeout 120 openroad -exit -no_init -threads $(VERIF_THREADS) -log $(SCAN_BUILD)/chains.log \
	  verif/scan_chains.tcl >/dev/null 2>&1 || status=$$?; \
	  grep -e 'FLW-010' -e 'ERROR' $(SCAN_BUILD)/chains.log; \
	  if [ $$status -ne 0 ] || [ ! -s $(SCAN_BUILD)/chains.txt ]; then \
	    echo "check-scan: the chains could not be traced (status $$status), see $(SCAN_BUILD)/chains.log"; exit 1; \
	  fi
	@sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /g' $(SCAN_SOURCE) >$(SCAN_BUILD)/netlist_rvt.v
	@timeout 120 iverilog -g2012 -s scan_tb -o $(SCAN_BUILD)/sim.vvp verif/scan_tb.sv $(SCAN_BUILD)/netlist_rvt.v \
	  $(MACRO_MODELS) $(KIT_MODEL_FILES) >$(SCAN_BUILD)/build.log 2>&1 \
	  || { grep -v 'Timing checks are not supported' $(SCAN_BUILD)/build.log | tail -n 20; \
	       echo "check-scan: Icarus cannot compile the netlist"; exit 1; }
	@status=0; timeout 360 vvp -n $(SCAN_BUILD)/sim.vvp +chains=$(SCAN_BUILD)/chains.txt >$(SCAN_BUILD)/sim.log 2>&1 \
	  || status=$$?; \
	  grep '^SCAN' $(SCAN_BUILD)/sim.log; \
	  if [ $$status -ne 0 ]; then echo "check-scan: vvp ended with status $$status"; exit 1; fi; \
	  if grep -q -e '^SCAN FAIL' -e '^SCAN ERROR' $(SCAN_BUILD)/sim.log \
	     || [ "$$(grep '^SCAN' $(SCAN_BUILD)/sim.log | tail -n 1)" != "SCAN PASS 16 chains" ]; then \
	    echo "check-scan: failed, see $(SCAN_BUILD)/sim.log"; exit 1; \
	  fi

# COVERAGE
# Line and branch coverage is the sign-off's own check. It runs here alone, and uncovered.txt lists what no run
# reached.
coverage:
	@status=0; signoff run $(SIGNOFF_CONFIG) --only coverage -v -j $(VERIF_THREADS) --out $(VERIF_BUILD)/coverage \
	  || status=$$?; \
	  cat $(VERIF_BUILD)/coverage/coverage/uncovered.txt 2>/dev/null; \
	  exit $$status
