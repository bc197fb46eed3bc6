# PREFERRED ACCESS POINTS
# The router's pin access on a database, as the router computes it at the start of its run, written as one line a
# connected pin: the pin's name and its preferred access points (x and y in the cell's frame, and layer). The ECO's
# incremental routing compares these with the points on its own database (flow/eco.tcl, ACCESS POINTS).
source flow/common.tcl
source flow/access_points_proc.tcl
read_db $::env(FLOW_DATABASE)
source flow/routing_layers.tcl
pin_access
set points [preferred_access_points [ord::get_db_block]]
set output [open $::env(FLOW_ACCESS_POINTS).new w]
dict for {name pin_points} $points {
  puts $output [list $name $pin_points]
}
close $output
file rename -force $::env(FLOW_ACCESS_POINTS).new $::env(FLOW_ACCESS_POINTS)
utl::info FLW 180 "[dict size $points] pins' access points written"
