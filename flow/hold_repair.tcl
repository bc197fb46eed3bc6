source flow/common.tcl
source flow/route_checks.tcl
source flow/eco_incremental.tcl
set mode $::env(FLOW_MODE)
if {$corner ne "FF"} {
  utl::error FLW 110 "hold repair on the routed database runs at FF, not $corner"
}

# The func session starts from the setup repair's database and the shift session from the func session's, so that
# the ECO routes every repair in one pass.
if {$mode eq "func"} {
  read_db $flow_build/eco_repair.odb
} else {
  read_db $flow_build/hold_repair.odb
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
check_constraints $mode
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_propagated_clock [all_clocks]
file mkdir $flow_build/reports
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Both sessions read the routed database's extracted wires. They stand for the nets that the setup repair will
# route again too, since it only resized cells on them. In the shift session, the nets that the func session split
# keep their old parasitics.
read_spef $flow_build/detail_route.spef
report_worst_slack -min
report_tns -min

# HOLD AT THE FAST CORNER
set before [start_eco_repair]
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
set changed_nets [finish_eco_repair $before $flow_build/reports/hold_congestion_$mode.rpt]

# Each session adds its nets to the list of the session before it.
set nets_path $flow_build/reports/hold_nets.txt
set nets_file [open [expr {$mode eq "func" ? "$flow_build/reports/eco_nets.txt" : $nets_path}]]
foreach name [split [string trim [read $nets_file]] "\n"] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
close $nets_file
utl::info FLW 111 "$mode: [dict size $changed_nets] nets are routed again"

# CHECKS
check_placement -verbose
global_connect
check_macros
check_supplies
check_endpoints $mode
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set nets_file [open $nets_path w]
puts $nets_file [join [dict keys $changed_nets] "\n"]
close $nets_file
write_db $flow_build/hold_repair.odb
