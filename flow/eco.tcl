source flow/common.tcl
source flow/route_checks.tcl
read_db $flow_build/hold_repair.odb
set block [ord::get_db_block]

# NETS TO ROUTE
# The repair sessions list the nets whose wires they removed. With none, the routed database stands as it is.
set nets_file [open $flow_build/reports/hold_nets.txt]
set nets [split [string trim [read $nets_file]] "\n"]
close $nets_file

# The router stopped an earlier try on a pin of an untouched net that had lost its access point (DRT-1231). Each
# such pin that a try reported is listed, and its net is routed again too.
set access_path $flow_build/reports/eco_access_pins.txt
if {[file exists $access_path]} {
  set pins_file [open $access_path]
  foreach pin [split [string trim [read $pins_file]] "\n"] {
    if {$pin eq ""} continue
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 $separator-1]]
    if {$inst eq "NULL"} {
      utl::error FLW 106 "no instance for the listed pin $pin"
    }
    set net [[$inst findITerm [string range $pin $separator+1 end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  }
  close $pins_file
}

if {![llength $nets]} {
  utl::info FLW 104 "no nets to route again"
  file copy -force $flow_build/hold_repair.odb $flow_build/eco.odb
  exit
}
utl::info FLW 105 "[llength [lsort -unique $nets]] nets to route again"

# DETAILED ROUTE
# As in the detailed routing stage, in a session without constraints. The router leaves routed nets alone in its
# first three iterations and routes only the removed wires, so the fourth, which reroutes around the markers, is
# the last.
source flow/routing_layers.tcl
detailed_route -output_drc $flow_build/reports/eco_drc.rpt -droute_end_iter 3 -verbose 1

# CHECKS
check_routes eco

write_db $flow_build/eco.odb
