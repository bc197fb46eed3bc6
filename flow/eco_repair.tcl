source flow/common.tcl
source flow/route_checks.tcl
source flow/eco_incremental.tcl
read_db $flow_build/detail_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
check_constraints func
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_propagated_clock [all_clocks]
file mkdir $flow_build/reports
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed database's parasitics come from a session of its own, since extraction drops the router's patches.
read_spef $flow_build/detail_route.spef

proc violations {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [regexp -all {\(VIOLATED\)} [utl::teeStringEnd]]
  utl::info FLW 100 [format "worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew, capacitance or fanout \
    violations" $setup $hold $electrical]
  expr {$setup < 0 || $hold < 0 || $electrical > 0}
}

# The routing session that follows takes the list of nets to route again, which is empty when nothing needs repair.
report_tns
if {![violations]} {
  utl::info FLW 101 "nothing to repair"
  file copy -force $flow_build/detail_route.odb $flow_build/eco_repair.odb
  set nets_file [open $flow_build/reports/eco_nets.txt w]
  close $nets_file
  exit
}

# REPAIR
# Sizing, threshold swaps and pin swaps on the extracted wires, and hold buffers at SS. A net that repair creates
# has no parasitics in this session, so setup repair adds no buffer here and electrical repair is left to the
# stages before routing. The first ECO repaired slew here and put the smallest buffers (HB1xp67) on wires of
# 40 fF, with slews up to 1,030 ps once routed. Buffering also reads the global routes, which the detailed router
# has trimmed, and it stopped on a net whose guides reach 1 of its 10 pins (RSZ-0074).
set before [start_eco_repair]
repair_setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
set changed_nets [finish_eco_repair $before $flow_build/reports/eco_congestion.rpt]
utl::info FLW 102 "[dict size $changed_nets] nets are routed again"

# CHECKS
check_placement -verbose
global_connect
check_macros
check_supplies
check_endpoints func

set nets_file [open $flow_build/reports/eco_nets.txt w]
puts $nets_file [join [dict keys $changed_nets] "\n"]
close $nets_file
write_db $flow_build/eco_repair.odb
