source flow/common.tcl
source flow/route_checks.tcl
source flow/eco_incremental.tcl
read_db $flow_build/eco.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
check_constraints func
set_propagated_clock [all_clocks]
file mkdir $flow_build/reports
read_spef $flow_build/eco.spef
report_worst_slack -max
report_tns

# THRESHOLD SWAPS
# When the ECO has to route the whole block again, every wire moves, and on run S setup at SS fell from the
# sizing's -14.8 ps to -45.4 ps on the new routes. A threshold swap changes only the implant layers, so this
# repair of the routed block needs no routing.
set before [start_eco_repair]
repair_setup -sequence vt_swap -skip_pin_swap -verbose

# The resizer's threshold move also sizes a cell up when it is already at the fastest threshold. Such a change
# would need new wires, so it is taken back.
set threshold_suffix {_ASAP7_75t_(R|L|SL)$}
set db [ord::get_db]
set taken_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 118 "threshold swaps added $name"
  }
  lassign [dict get $before $name] location old_master
  set master [[$inst getMaster] getName]
  if {$location ne [$inst getLocation]} {
    utl::error FLW 119 "threshold swaps moved $name"
  }
  if {[regsub $threshold_suffix $old_master ""] ne [regsub $threshold_suffix $master ""]} {
    $inst swapMaster [$db findMaster $old_master]
    incr taken_back
  }
}
utl::info FLW 121 "$taken_back resized cells taken back to their earlier size"
set changed_nets [finish_eco_repair $before $flow_build/reports/eco_swap_congestion.rpt]
if {[dict size $changed_nets]} {
  utl::error FLW 117 "threshold swaps changed the wires of [dict size $changed_nets] nets"
}

# CHECKS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {cap slew fanout} -digits 1
check_placement -verbose
check_endpoints func
write_db $flow_build/eco_swap.odb
