source flow/common.tcl
read_db $flow_build/global_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
check_constraints func
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M6 M7}
file mkdir $flow_build/reports

if {$corner ne "FF"} {
  utl::error FLW 95 "the hold stage runs at FF, not $corner"
}
if {![grt::have_routes]} {
  utl::error FLW 96 "global_route.odb holds no global routes"
}

# HOLD AT THE FAST CORNER
# The earlier stages repair hold at SS only, where the fast paths into the register files still pass. This session
# has the FF views alone, so setup is not judged here, and the buffers go on paths that are short at every corner.
source flow/routing_layers.tcl
estimate_parasitics -global_routing
report_worst_slack -min
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
file delete -force $flow_build/reports/route_hold_congestion.rpt
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_build/reports/route_hold_congestion.rpt
utl::info FLW 97 "[congested_gcells $flow_build/reports/route_hold_congestion.rpt] gcells overflowed after hold repair"

# CHECKS
check_placement -verbose
global_connect
check_macros
check_supplies
check_endpoints func
estimate_parasitics -global_routing
report_design_area
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_build/route_hold.odb
