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
# globally. A threshold swap in place is left out of that list, since the kit's R, L and SL cells differ only in
# their threshold implant layers (on run Q, 793 of the 1,312 resized cells were such swaps), but the end of the
# incremental route still removes the wires of its nets, and the ECO's detailed route routes them from their new
# global routes (on run S's threshold stage, 273 nets were left open so). The router keeps the
# remaining overflow and reports it: on run Q, after 1,312 cells were resized, the incremental global route ended
# with congestion (GRT-0116) and stopped the stage, where the detailed router would still have routed the nets.
# The overflowed gcells are counted in the stage's log.
proc finish_eco_repair {before report} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master
      set threshold_suffix {_ASAP7_75t_(R|L|SL)$}
      if {$location eq [$inst getLocation] &&
          [regsub $threshold_suffix $master ""] eq [regsub $threshold_suffix [[$inst getMaster] getName] ""]} continue
    }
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
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  utl::info FLW 103 "[congested_gcells $report] gcells overflowed after the ECO's incremental global route"
  return $nets
}
