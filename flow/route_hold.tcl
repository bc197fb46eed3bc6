source flow/common.tcl
set mode $::env(FLOW_MODE)

# The func session starts from the route repair's database, and each shift session from the session before it.
if {$mode eq "func"} {
  read_db $flow_build/route_repair.odb
} else {
  read_db $flow_build/route_hold.odb
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
check_constraints $mode
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M6 M7}
file mkdir $flow_build/reports

if {!($corner eq "FF" || ($mode eq "shift" && $corner eq "SS"))} {
  utl::error FLW 95 "the hold stage runs func at FF and shift at SS and FF, not $mode at $corner"
}
if {![grt::have_routes]} {
  utl::error FLW 96 "the hold stage's database holds no global routes"
}

# HOLD
# The route repair stage repairs func hold at SS, where the fast paths into the register files still pass. Func
# is repaired here at FF, and shift at SS and FF: the scan ports' budgets count from the tree's mean arrival, and
# the chains' flop-to-flop paths are short at every corner. Setup is not judged in these sessions, which hold one
# corner's views and one mode, and the buffers go on paths that are short at every corner.
source flow/routing_layers.tcl
estimate_parasitics -global_routing
report_worst_slack -min
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
set report $flow_build/reports/route_hold_congestion_${mode}_$corner.rpt
file delete -force $report
global_route -end_incremental -allow_congestion -congestion_report_file $report
utl::info FLW 97 "[congested_gcells $report] gcells overflowed after hold repair in $mode at $corner"
file delete -force $flow_build/reports/route_hold_congestion.rpt
if {[file exists $report]} {
  file copy $report $flow_build/reports/route_hold_congestion.rpt
}

# CHECKS
check_placement -verbose
global_connect
check_macros
check_supplies
check_endpoints $mode
estimate_parasitics -global_routing
report_design_area
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_build/route_hold.odb
