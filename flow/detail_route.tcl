source flow/common.tcl
source flow/route_checks.tcl

# ITERATION CAP
# Set only for a pass that measures the later stages (DETAIL_ROUTE_END_ITER in the back-end make file).
set route_args {}
if {[info exists ::env(DETAIL_ROUTE_END_ITER)] && $::env(DETAIL_ROUTE_END_ITER) ne ""} {
  set end_iteration $::env(DETAIL_ROUTE_END_ITER)
  if {![string is integer -strict $end_iteration] || $end_iteration < 1} {
    utl::error FLW 176 "DETAIL_ROUTE_END_ITER must be a positive iteration count, not '$end_iteration'"
  }
  # The router counts its iterations from 0, and stops after the one that its end iteration names.
  lappend route_args -droute_end_iter [expr {$end_iteration - 1}]
  utl::warn FLW 177 "the router stops after $end_iteration iterations, whatever markers are left"
}

read_db $flow_build/route_hold.odb
file mkdir $flow_build/reports

# GLOBAL ROUTES
# The router reads each net's guides from the database, and they are counted there. The session loads no
# constraints, which the router does not use. With constraints loaded under jemalloc, grt::have_routes and the
# router's reading of the access points crashed (signal 11).
set unguided_nets 0
foreach net [signal_nets] {
  if {![llength [$net getGuides]]} {
    incr unguided_nets
  }
}
if {$unguided_nets} {
  utl::error FLW 90 "$unguided_nets nets of route_hold.odb have no global route"
}
set overflow_gcells [congested_gcells $flow_build/reports/route_hold_congestion.rpt]
if {$overflow_gcells} {
  utl::error FLW 98 "$overflow_gcells gcells overflowed at global routing, see reports/route_hold_congestion.rpt"
}

# DETAILED ROUTE
# Signals stay on M2 to M7 as in global routing. The router runs until it leaves no marker or reaches its own
# limit of iterations, and the markers left stand in its report for sign-off to judge. It writes its routes only
# when it stops, so each iteration's markers are written as well: run M's router took 24 minutes an iteration on
# its last few hundred markers and was ended with the session.
source flow/routing_layers.tcl
detailed_route -output_drc $flow_build/reports/detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args

# CHECKS
check_routes detail_route
report_design_area

write_db $flow_build/detail_route.odb
