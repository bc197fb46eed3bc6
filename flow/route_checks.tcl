# SIGNAL NETS
# Nets with two or more terminals, supplies aside.
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# ROUTED DATABASE
# Open nets stop the stage. Markers and antenna violations are counted, and the database is written with them.
proc check_routes {stage} {
  global flow_build
  set open_nets 0
  foreach net [signal_nets] {
    if {[$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  if {$open_nets} {
    utl::error FLW 92 "$open_nets signal nets have no wires after $stage"
  }
  utl::info FLW 93 "[detailed_route_num_drvs] routing markers left after $stage, see reports/${stage}_drc.rpt"
  set antenna_nets [check_antennas -report_file $flow_build/reports/${stage}_antennas.rpt]
  if {$antenna_nets} {
    utl::warn FLW 91 "$antenna_nets nets break antenna rules after $stage, see reports/${stage}_antennas.rpt"
  }
  check_placement -verbose
  check_macros
  check_supplies
}
