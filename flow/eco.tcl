source flow/common.tcl
source flow/route_checks.tcl
read_db $flow_build/hold_repair.odb
set block [ord::get_db_block]

# NETS TO ROUTE
# The repair sessions list the nets whose wires they removed. With none, the routed database stands as it is.
set nets_file [open $flow_build/reports/hold_nets.txt]
set nets [split [string trim [read $nets_file]] "\n"]
close $nets_file

# ACCESS POINTS
# The router computes every pin's access points again at the start of each run, and a cell chooses its points
# together with the cells that abut it in its row. Beside a cell that repair added, moved or resized, an untouched
# cell can get other points, while its nets' wires still end at the old ones. Where none of the new points lies in
# the router's window around such a wire's end, the router stops (DRT-1231): on run S at a scan enable and two scan
# inputs, on the ECO pass beside an input buffer that legalization had moved, and on run T at a scan enable, each
# on a net that no repair had touched. The incremental try reads the points that pin access gives on the routed
# database (detail_route_access.txt, from flow/access_points.tcl), computes them on this one, and the nets of the
# pins whose points differ lose their wires too. The points stored in the database itself can't serve, since they
# date from global routing, before the hold repair on the global routes moved cells. The pins that an earlier try
# stopped on (reports/eco_access_pins.txt, written by the back-end make file) give every net of their cells too.
# On run U's first try, pin access gave other points to 172 pins, all on nets that repair had changed, and the
# router still stopped at the scan enable of an untouched flop, so the list of stops is what carries the tries.
source flow/access_points_proc.tcl

proc add_net {net} {
  upvar nets nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend nets [$net getName]
  }
}

# FULL REROUTE
# The last try (ECO_REROUTE_ALL in the back-end make file) removes every signal wire and routes the whole block
# again from the global routes, as the detailed routing stage does, until no marker is left.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"}]
source flow/routing_layers.tcl
if {$reroute_all} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  }
} else {
  set repaired [llength [lsort -unique $nets]]
  set before [dict create]
  set access_file [open $flow_build/detail_route_access.txt]
  while {[gets $access_file line] >= 0} {
    dict set before {*}$line
  }
  close $access_file
  pin_access
  set after [preferred_access_points $block]
  set changed_pins 0
  dict for {name points} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $points} {
      incr changed_pins
      add_net [[$block findITerm $name] getNet]
    }
  }
  set stopped_pins 0
  set pins_path $flow_build/reports/eco_access_pins.txt
  if {[file exists $pins_path]} {
    set pins_file [open $pins_path]
    foreach name [split [string trim [read $pins_file]] "\n"] {
      if {$name eq ""} continue
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        utl::error FLW 178 "pin $name, on which an earlier ECO routing stopped, is not in hold_repair.odb"
      }
      incr stopped_pins
      foreach cell_pin [[$iterm getInst] getITerms] {
        add_net [$cell_pin getNet]
      }
    }
    close $pins_file
  }
  set nets [lsort -unique $nets]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 179 [format "%d pins with other access points, %d pins of earlier stops; %d nets from repair, %d in all" \
    $changed_pins $stopped_pins $repaired [llength $nets]]
}

if {![llength $nets]} {
  utl::info FLW 104 "no nets to route again"
  file copy -force $flow_build/hold_repair.odb $flow_build/eco.odb
  exit
}
utl::info FLW 105 "[llength [lsort -unique $nets]] nets to route again"

# DETAILED ROUTE
# As in the detailed routing stage, in a session without constraints, until no marker is left. In an incremental
# try the router leaves routed nets alone in its first three iterations and routes only the removed wires; the
# later ones reroute around the markers that are left.
detailed_route -output_drc $flow_build/reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1

# CHECKS
check_routes eco

write_db $flow_build/eco.odb
