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

# ECO REPAIR
# The incremental global router listens while repair runs, and routes the nets that repair touched once it ends.
# Without it the resizer crashed in the router's callback (signal 11).
proc start_eco_repair {} {
  uplevel #0 {source flow/routing_layers.tcl}
  global_route -start_incremental
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# The nets on the pins of every cell that repair added, resized or moved lose their wires and are routed again
# globally.
proc finish_eco_repair {before report} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report
  return $nets
}
