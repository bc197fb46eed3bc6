source flow/common.tcl
read_db $flow_build/detail_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
check_constraints func
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_propagated_clock [all_clocks]
file mkdir $flow_build/reports
set block [ord::get_db_block]
source flow/routing_layers.tcl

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
# The test ports are freed for electrical repair, as at global routing. Cells that repair adds or resizes, and the
# cells that legalization moves for them, lose their wires and are routed again. Every other cell stays put.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set test_ports [get_ports {scan_mode scan_enable}]
unset_case_analysis $test_ports
repair_design -verbose
set_case_analysis 0 $test_ports
repair_setup -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement

set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 102 "[dict size $changed_nets] nets are routed again"
global_route -end_incremental -congestion_report_file $flow_build/reports/eco_congestion.rpt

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
