source flow/common.tcl
source flow/route_checks.tcl
source flow/eco_incremental.tcl
read_db $flow_build/eco.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
check_constraints func
set_propagated_clock [all_clocks]
file mkdir $flow_build/reports
read_spef $flow_build/eco.spef
report_worst_slack -max
report_tns

# THRESHOLD SWAPS
# When the ECO has to route the whole block again, every wire moves, and on run S setup at SS fell from the
# sizing's -14.8 ps to -45.4 ps on the new routes. A threshold swap changes only the implant layers, so this
# repair of the routed block needs no routing.
# The resizer crashes in the global router's callback unless the router listens (start_eco_repair), and the
# listening router removes the wires of every net on a swapped cell: on run S, 273 nets were left open and
# sign-off's LVS failed. So this session only chooses the swaps and lists them, and a second session applies them
# to the routed database, where a swap keeps every wire.
set swaps_path $flow_build/reports/eco_swaps.txt
if {![info exists ::env(ECO_SWAP_APPLY)]} {
  set before [start_eco_repair]
  repair_setup -sequence vt_swap -skip_pin_swap -verbose

  # The resizer's threshold move also sizes a cell up when it is already at the fastest threshold. Such a change
  # would need new wires, so it is left out.
  set threshold_suffix {_ASAP7_75t_(R|L|SL)$}
  set swaps {}
  set left_out 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      utl::error FLW 118 "threshold swaps added $name"
    }
    lassign [dict get $before $name] location old_master
    set master [[$inst getMaster] getName]
    if {$location ne [$inst getLocation]} {
      utl::error FLW 119 "threshold swaps moved $name"
    }
    if {[regsub $threshold_suffix $old_master ""] ne [regsub $threshold_suffix $master ""]} {
      incr left_out
    } elseif {$master ne $old_master} {
      lappend swaps [list $name $master]
    }
  }
  utl::info FLW 121 "[llength $swaps] threshold swaps; $left_out resized cells left out"
  set swaps_file [open $swaps_path w]
  foreach swap $swaps {
    puts $swaps_file $swap
  }
  close $swaps_file
  exit
}

# APPLY
set db [ord::get_db]
set swaps_file [open $swaps_path]
foreach line [split [string trim [read $swaps_file]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 122 "no instance $name for its threshold swap"
  }
  $inst swapMaster [$db findMaster $master]
}
close $swaps_file

set unrouted 0
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 117 "$unrouted signal nets have no wires after the threshold swaps"
}

# CHECKS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {cap slew fanout} -digits 1
check_placement -verbose
check_endpoints func
write_db $flow_build/eco_swap.odb
