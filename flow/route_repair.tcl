source flow/common.tcl
read_db $flow_build/global_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
check_constraints func
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M6 M7}
file mkdir $flow_build/reports
source flow/routing_layers.tcl
if {![grt::have_routes]} {
  utl::error FLW 99 "global_route.odb holds no global routes"
}

# REPAIR ON ROUTED WIRES
# Each repair moves cells, so the nets that legalization touches are routed again incrementally.
proc route_moved_cells {report} {
  global flow_build
  global_route -start_incremental
  detailed_placement
  file delete -force $flow_build/reports/$report
  global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/reports/$report
}

# Both modes hold scan_mode and scan_enable constant, so repair would leave the test nets alone, and they reached
# 2.5 ns of slew at the clock gates' test enables. They are freed while repair runs. The margins are for the
# extracted wires: on run J, 6 pins broke the slew limit on the global routes and 1,612 once extracted, where
# nets over 6 fF carried 8 to 16% more wire capacitance than the global routes' estimate.
proc repair_electrical {} {
  set test_ports [get_ports {scan_mode scan_enable}]
  unset_case_analysis $test_ports
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  set_case_analysis 0 $test_ports
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

repair_electrical
route_moved_cells global_route_repair_design.rpt

# Setup repair works on the worst 5% of the failing endpoints, as after the tree. It repairs to a 40 ps margin,
# because the routed wires took 38 ps of setup from these global routes on run S and 109 ps on run T.
estimate_parasitics -global_routing
repair_setup -repair_tns 5 -setup_margin 40 -verbose
repair_timing -hold -hold_margin 10 -verbose
route_moved_cells global_route_repair_timing.rpt

# Setup repair and its incremental routes undo part of the electrical repair. On run S, ABC's buffer beside lane
# 7's head_bank[3] still drove nine loads 120 um away, at 459 ps on these global routes and 505 ps once routed. A
# second electrical pass on the final global routes buffers such nets.
estimate_parasitics -global_routing
repair_electrical
route_moved_cells global_route_repair_final.rpt
utl::info FLW 94 "[congested_gcells $flow_build/reports/global_route_repair_final.rpt] gcells overflowed after repair"

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so the check is expected to be clean. A violation found here
# is repaired with diodes and routed again.
if {[check_antennas -report_file $flow_build/reports/global_route_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas -report_file $flow_build/reports/global_route_antennas.rpt
}

# CHECKS
check_placement -verbose
global_connect
check_macros
check_supplies
check_endpoints func
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_build/route_repair.odb
