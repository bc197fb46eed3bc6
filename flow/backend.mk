# BACK-END STAGES
# Clock tree, routing, ECO and the final views, each from the previous stage's database and with the same content
# stamps as the stages before them.
$(eval $(call flow_stamp,cts,$(FLOW_BUILD)/detail_place.odb flow/cts.tcl flow/clock_trees.tcl $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,global_route,$(FLOW_BUILD)/cts.odb flow/global_route.tcl flow/clock_trees.tcl flow/routing_layers.tcl $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,route_repair,$(FLOW_BUILD)/global_route.odb flow/route_repair.tcl flow/routing_layers.tcl \
  $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,route_hold,$(FLOW_BUILD)/route_repair.odb flow/route_hold.tcl flow/routing_layers.tcl $(FLOW_SETTINGS)))
# DETAIL_ROUTE_END_ITER stops the router after that many iterations, for a pass that measures the stages after it
# while the router's tail is too slow for a session. Empty, the router runs to its own end. The cap is part of the
# stage's stamp, so a capped database never stands in for a full one.
DETAIL_ROUTE_END_ITER ?=
export DETAIL_ROUTE_END_ITER
$(eval $(call flow_stamp,detail_route,$(FLOW_BUILD)/route_hold.odb flow/detail_route.tcl flow/routing_layers.tcl \
  flow/route_checks.tcl $(FLOW_SETTINGS),$(DETAIL_ROUTE_END_ITER)))
$(eval $(call flow_stamp,eco_repair,$(FLOW_BUILD)/detail_route.odb $(FLOW_BUILD)/detail_route.spef \
  flow/eco_repair.tcl flow/eco_incremental.tcl flow/clock_trees.tcl flow/routing_layers.tcl flow/route_checks.tcl \
  $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,hold_repair,$(FLOW_BUILD)/eco_repair.odb $(FLOW_BUILD)/detail_route.spef \
  flow/hold_repair.tcl flow/eco_incremental.tcl flow/routing_layers.tcl flow/route_checks.tcl \
  $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,eco,$(FLOW_BUILD)/hold_repair.odb flow/eco.tcl flow/access_points_proc.tcl \
  flow/routing_layers.tcl flow/route_checks.tcl $(FLOW_SETTINGS)))
$(eval $(call flow_stamp,eco_swap,$(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.spef flow/eco_swap.tcl \
  flow/eco_incremental.tcl flow/routing_layers.tcl flow/route_checks.tcl $(FLOW_SETTINGS)))
# The final views come from the ECO's database with threshold swaps on its own extraction. FINAL_FROM = eco
# takes it without the swaps, and FINAL_FROM = detail_route the routed database as the router left it, for a
# pass that leaves the ECO out. The swaps move no wire, so their database keeps the ECO's extraction.
FINAL_FROM ?= eco_swap
export FINAL_FROM
FINAL_SPEF := $(FLOW_BUILD)/$(if $(filter eco_swap,$(FINAL_FROM)),eco,$(FINAL_FROM)).spef
$(eval $(call flow_stamp,finish,$(FLOW_BUILD)/$(FINAL_FROM).odb flow/finish.tcl scripts/merge_gds.py \
  $(FLOW_SETTINGS),$(FINAL_FROM)))

BACKEND_STAGES := cts global_route route_repair route_hold detail_route eco_repair hold_repair eco eco_swap

# The hold stages are the sessions at the fast corner. The setting is private, since make would otherwise pass it
# to every stage that it builds on the way there.
$(FLOW_BUILD)/hold_repair.odb: private export FLOW_CORNER = FF

# HOLD REPAIR ON THE GLOBAL ROUTES
# Func at FF, then shift at SS and FF, each session from the one before it.
$(FLOW_BUILD)/route_hold.odb: $(FLOW_BUILD)/route_hold.inputs
	rm -f $@
	FLOW_MODE=func FLOW_CORNER=FF $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/route_hold_func.log flow/route_hold.tcl
	FLOW_MODE=shift FLOW_CORNER=SS $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/route_hold_shift_SS.log \
	  flow/route_hold.tcl || { rm -f $@; exit 1; }
	FLOW_MODE=shift FLOW_CORNER=FF $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/route_hold_shift_FF.log \
	  flow/route_hold.tcl || { rm -f $@; exit 1; }
	FLOW_MODE=func FLOW_DATABASE=$@ $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/route_hold_check.log flow/check_mode.tcl \
	  || { rm -f $@; exit 1; }

# HOLD REPAIR ON THE ROUTED WIRES
# One session a mode, since each mode's constraints define clk_core's port differently. The shift session adds its
# repairs to the func session's database.
$(FLOW_BUILD)/hold_repair.odb: $(FLOW_BUILD)/hold_repair.inputs
	rm -f $@ $(FLOW_BUILD)/reports/eco_access_pins.txt
	FLOW_MODE=func $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/hold_repair_func.log flow/hold_repair.tcl
	FLOW_MODE=shift $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/hold_repair_shift.log flow/hold_repair.tcl \
	  || { rm -f $@; exit 1; }

# ECO ROUTING
# The full route removes every signal wire and routes the block again (flow/eco.tcl, FULL REROUTE), about as long
# as the detailed routing stage. The incremental try routes only the nets that the repair sessions changed and
# those of the pins whose access points pin access now puts elsewhere (flow/eco.tcl, ACCESS POINTS), whose
# points on the routed database it reads from detail_route_access.txt. Should the router still stop on a pin
# without an access point (DRT-1231), the pin is listed in reports/eco_access_pins.txt and the try repeats with
# every net of that pin's cell, ECO_ROUTE_TRIES times in all, and the full route follows. A try that ends in any
# other way is not repeated, and the full route follows it at once: on run U's fourth build the second try was
# ended by the kernel for memory (49.0 GB) in the router's first stubborn-tiles iteration. The list holds for the
# hold repair's database that it was found on, so a stage that is started again begins with the pins found
# before, and a new hold repair clears it. On run U's fourth build at 14 threads a try that stopped took 11
# minutes, and the detailed routing, which the full route repeats, 75. ECO_ROUTE = full skips the incremental tries.
ECO_ROUTE ?= incremental
ECO_ROUTE_TRIES ?= 6
$(FLOW_BUILD)/eco.odb: $(if $(filter incremental,$(ECO_ROUTE)),$(FLOW_BUILD)/detail_route_access.txt)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	@mkdir -p $(FLOW_BUILD)/reports
	case "$(ECO_ROUTE)" in incremental|full) ;; *) echo "ECO_ROUTE must be incremental or full"; exit 1;; esac
	rm -f $@
	if test "$(ECO_ROUTE)" = incremental; then \
	  for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
	    log=$(FLOW_BUILD)/logs/eco_$$try.log; \
	    $(OPENROAD_STAGE) -log $$log flow/eco.tcl && break; \
	    pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	    if test -z "$$pin"; then echo "ECO routing try $$try ended without DRT-1231: the full route follows"; break; fi; \
	    echo "$$pin" >> $(FLOW_BUILD)/reports/eco_access_pins.txt; \
	  done; \
	fi; \
	if ! test -f $@; then \
	  ECO_REROUTE_ALL=1 $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/eco_full.log flow/eco.tcl || exit 1; \
	fi
	FLOW_MODE=shift FLOW_DATABASE=$@ $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/eco_shift.log flow/check_mode.tcl \
	  || { rm -f $@; exit 1; }

# Pin access on the routed database, for the incremental try.
$(FLOW_BUILD)/detail_route_access.txt: $(FLOW_BUILD)/detail_route.odb flow/access_points.tcl flow/access_points_proc.tcl
	FLOW_DATABASE=$< FLOW_ACCESS_POINTS=$@ $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/detail_route_access.log \
	  flow/access_points.tcl

# THRESHOLD SWAPS
# One session chooses the swaps on the ECO's extraction, and a second applies them to the routed database.
$(FLOW_BUILD)/eco_swap.odb: $(FLOW_BUILD)/eco_swap.inputs
	rm -f $@
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/eco_swap.log flow/eco_swap.tcl
	ECO_SWAP_APPLY=1 $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/eco_swap_apply.log flow/eco_swap.tcl
	FLOW_MODE=shift FLOW_DATABASE=$@ $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/eco_swap_shift.log flow/check_mode.tcl \
	  || { rm -f $@; exit 1; }

# ALLOCATOR
# The detailed router holds the workers of a whole checkerboard colour at once. glibc's allocator kept that memory
# after each colour, and the router reached 45 GB at 8 threads, where the 48 GB machine ends it. jemalloc (Debian's
# libjemalloc2) returns it after each colour. The routing sessions load no constraints.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTING_STAGES := $(foreach stage,detail_route eco,$(FLOW_BUILD)/$(stage).odb)
$(ROUTING_STAGES): private export LD_PRELOAD = $(JEMALLOC)
$(ROUTING_STAGES): | $(JEMALLOC)

.PHONY: $(BACKEND_STAGES) final
$(foreach stage,$(BACKEND_STAGES),$(eval $(stage): $(FLOW_BUILD)/$(stage).odb))

# EXTRACTION
# Parasitics of a routed database, in a session that leaves the database as the router wrote it.
$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb flow/extract.tcl
	FLOW_DATABASE=$< FLOW_SPEF=$@ $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/extract_$*.log flow/extract.tcl

# CORNERS
# Clock insertion, spread and slack of the final routes at each corner, one corner a session, on their extracted
# parasitics.
CORNER_REPORTS := $(foreach corner,SS FF,$(FLOW_BUILD)/reports/corner_$(corner).log)

.PHONY: corners
corners: $(CORNER_REPORTS)

$(FLOW_BUILD)/reports/corner_%.log: $(FLOW_BUILD)/$(FINAL_FROM).odb $(FINAL_SPEF) \
  flow/corner_report.tcl
	@mkdir -p $(@D)
	FLOW_CORNER=$* FLOW_DATABASE=$< FLOW_SPEF=$(FINAL_SPEF) $(OPENROAD_STAGE) -log $@.new \
	  flow/corner_report.tcl
	mv $@.new $@

# FINAL VIEWS
# The finish stage writes the database, DEF and netlist. The GDS merges the cells' layouts into the DEF, and the
# register files, which ship no layout, stay empty cells.
final: $(FLOW_BUILD)/final.gds $(CORNER_REPORTS)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/finish.inputs
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/finish.log flow/finish.tcl
	FLOW_MODE=shift FLOW_DATABASE=$@ $(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/finish_shift.log flow/check_mode.tcl \
	  || { rm -f $@; exit 1; }

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	GDS_ALLOW_EMPTY='fake.*' $(PYTHON_EXE) scripts/merge_gds.py $(FLOW_BUILD)/final.def $@ \
	  2>&1 | tee $(FLOW_BUILD)/logs/merge_gds.log; test $${PIPESTATUS[0]} -eq 0
