source flow/common.tcl
source flow/route_checks.tcl
read_db $flow_build/eco_repair.odb

# NETS TO ROUTE
# The repair session lists the nets whose wires it removed. With none, the routed database stands as it is.
set nets_file [open $flow_build/reports/eco_nets.txt]
set nets [split [string trim [read $nets_file]] "\n"]
close $nets_file
if {![llength $nets]} {
  utl::info FLW 104 "no nets to route again"
  file copy -force $flow_build/eco_repair.odb $flow_build/eco.odb
  exit
}
utl::info FLW 105 "[llength $nets] nets to route again"

# DETAILED ROUTE
# As in the detailed routing stage, in a session without constraints. One iteration (iterations count from 0)
# routes the removed wires. It passes over the whole layout however few nets changed, and the detailed routing
# stage's first took 27 minutes.
source flow/routing_layers.tcl
detailed_route -output_drc $flow_build/reports/eco_drc.rpt -droute_end_iter 0 -verbose 1

# CHECKS
check_routes eco

write_db $flow_build/eco.odb
