source flow/common.tcl
source flow/route_checks.tcl
read_db $flow_build/hold_repair.odb
set block [ord::get_db_block]

# NETS TO ROUTE
# The repair sessions list the nets whose wires they removed. With none, the routed database stands as it is.
set nets_file [open $flow_build/reports/hold_nets.txt]
set nets [split [string trim [read $nets_file]] "\n"]
close $nets_file

# FULL REROUTE
# On run S, each incremental try stopped on a pin of an untouched net that the router had ripped up near a marker
# (DRT-1231): first u_sorter.first_events[236]/SE, then after that net was routed again too, a scan input of
# another flop, and then a third. The router reads such a net's wires from the database and finds the pin from a
# wire's end, but none of the pin's access points in its window. The second try (ECO_REROUTE_ALL in the back-end
# make file) removes every signal wire and routes the whole block again from the global routes, as the detailed
# routing stage does, until no marker is left.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"}]
if {$reroute_all} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  }
}

if {![llength $nets]} {
  utl::info FLW 104 "no nets to route again"
  file copy -force $flow_build/hold_repair.odb $flow_build/eco.odb
  exit
}
utl::info FLW 105 "[llength [lsort -unique $nets]] nets to route again"

# DETAILED ROUTE
# As in the detailed routing stage, in a session without constraints. In an incremental try the router leaves
# routed nets alone in its first three iterations and routes only the removed wires, so the fourth, which reroutes
# around the markers, is the last. A full reroute runs until no marker is left, as the detailed routing stage does.
source flow/routing_layers.tcl
if {$reroute_all} {
  detailed_route -output_drc $flow_build/reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1
} else {
  detailed_route -output_drc $flow_build/reports/eco_drc.rpt -droute_end_iter 3 -verbose 1
}

# CHECKS
check_routes eco

write_db $flow_build/eco.odb
