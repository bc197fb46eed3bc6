source flow/common.tcl
source flow/route_checks.tcl
source flow/eco_incremental.tcl
read_db $flow_build/detail_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
check_constraints func
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_propagated_clock [all_clocks]
file mkdir $flow_build/reports
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed database's parasitics come from a session of its own, since extraction drops the router's patches.
read_spef $flow_build/detail_route.spef

proc violations {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [regexp -all {\(VIOLATED\)} [utl::teeStringEnd]]
  lassign [worst_capacitance_pin] capacitance_pin capacitance_slack
  if {$capacitance_pin ne "" && $capacitance_slack < 0.0} {
    incr electrical
  }
  utl::info FLW 100 [format "worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew, capacitance or fanout \
    violations" $setup $hold $electrical]
  expr {$setup < 0 || $hold < 0 || $electrical > 0}
}

# CLOCK TREES ON THE EXTRACTED WIRES
# The trees were matched on the global routes, and on run S's extraction the padded tree north_4 read 359.3 ps
# at SS where the latest tree without a delay buffer read 333.8 ps. A register tree of clk_core whose latest pin
# reads over 345 ps takes a faster cell for the delay buffer ahead of its root, the slowest that brings that pin
# to 340 ps.
source flow/clock_trees.tcl
set db [ord::get_db]
set roots [clock_tree_roots]
set late_trees {}
dict for {root values} [tree_arrivals $roots] {
  lassign [dict get $roots $root] clock
  if {$clock eq "clk_core" && [lindex $values 2] > 345.0} {
    lappend late_trees $root
  }
}

# SLEW DRIVERS
# Electrical repair before routing leaves nets whose driver stands at one end of a row of loads. Each such
# driver takes the smallest larger size of its own cell and threshold that brings its loads to 300 ps, or else
# under the limit. A net whose wire sets the slew keeps its driver, since a larger one only loads its input.
proc slew_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      utl::error FLW 107 "slew report names $name, which is no pin"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::error FLW 108 "the net at $name has [llength $driver] drivers"
    }
    dict set drivers [get_full_name $driver] $driver
  }
  return $drivers
}

proc drive_strength {master} {
  if {![regexp {^(.+?)x(\d+)(?:p(\d+))?f?_ASAP7_75t_(R|L|SL)$} $master -> base whole fraction threshold]} {
    return ""
  }
  list $base $threshold [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
}

proc worst_load_slew {driver} {
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  }
  return $worst
}

# Larger sizes of a cell's own kind and threshold, smallest first
proc larger_sizes {inst} {
  lassign [drive_strength [[$inst getMaster] getName]] base threshold size
  set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] { $mterm getName }]]
  set sizes {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      lassign [drive_strength [$master getName]] other_base other_threshold other_size
      if {$other_base ne $base || $other_threshold ne $threshold || $other_size <= $size} continue
      if {[lsort [lmap mterm [$master getMTerms] { $mterm getName }]] ne $pins} continue
      lappend sizes [list $other_size $master]
    }
  }
  lmap entry [lsort -real -index 0 $sizes] { lindex $entry 1 }
}

proc sizable_driver {driver} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set current [[$inst getMaster] getName]
  if {[drive_strength $current] eq ""} {
    utl::warn FLW 109 "driver [$inst getName] is a $current, which has no sizes to choose from"
    return ""
  }
  return $inst
}

proc upsize_for_slew {driver} {
  set inst [sizable_driver $driver]
  if {$inst eq ""} return
  set current [[$inst getMaster] getName]
  set slew [worst_load_slew $driver]
  set chosen ""
  foreach master [larger_sizes $inst] {
    $inst swapMaster $master
    set size_slew [worst_load_slew $driver]
    if {$size_slew <= 320.0 && $chosen eq ""} {
      set chosen $master
      set slew $size_slew
    }
    if {$size_slew <= 300.0} {
      set chosen $master
      set slew $size_slew
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster [[ord::get_db] findMaster $current]
    utl::warn FLW 116 [format "%s: no size of %s brings its loads under 320 ps, left at %.1f ps" [$inst getName] \
      $current $slew]
    return
  }
  $inst swapMaster $chosen
  utl::info FLW 115 [format "%s: %s to %s, worst load slew %.1f ps" [$inst getName] $current [$chosen getName] $slew]
}

# CAPACITANCE DRIVERS
# Extraction reads more wire than the global routes on long nets, and on run S one driver ended 0.14 fF over its
# limit after a repair with a 10% margin. Such a driver takes the smallest larger size of its own cell and
# threshold that passes the check. The check's list of violators left that pin out, so the worst pin is read.
proc worst_capacitance_pin {} {
  utl::teeStringBegin
  report_check_types -max_capacitance -verbose
  set text [utl::teeStringEnd]
  if {![regexp -line {^Pin (\S+)} $text -> name] || ![regexp -line {^Slack\s+(-?[0-9.]+)} $text -> slack]} {
    return ""
  }
  list $name $slack
}

proc upsize_for_capacitance {driver} {
  set inst [sizable_driver $driver]
  if {$inst eq ""} { return 0 }
  set current [[$inst getMaster] getName]
  set name [get_full_name $driver]
  foreach master [larger_sizes $inst] {
    $inst swapMaster $master
    lassign [worst_capacitance_pin] worst slack
    if {$worst ne $name || $slack >= 0.0} {
      utl::info FLW 178 "[$inst getName]: $current to [$master getName] for its capacitance limit"
      return 1
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $current]
  utl::warn FLW 179 "[$inst getName]: no size of $current passes its capacitance limit"
  return 0
}

# The routing session that follows takes the list of nets to route again, which is empty when nothing needs repair.
report_tns
if {![violations] && ![llength $late_trees]} {
  utl::info FLW 101 "nothing to repair"
  file copy -force $flow_build/detail_route.odb $flow_build/eco_repair.odb
  set nets_file [open $flow_build/reports/eco_nets.txt w]
  close $nets_file
  exit
}

set before [start_eco_repair]
foreach root $late_trees {
  lassign [dict get $roots $root] clock region pin
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clock_(route_)?delay_\d+$} [[$driver getInst] getName]]} {
    utl::warn FLW 113 "tree $root is late and has no delay buffer ahead of it"
    continue
  }
  set delay [$driver getInst]
  set tree [dict create $root [dict get $roots $root]]
  set latest [lindex [dict get [tree_arrivals $tree] $root] 2]
  set previous [[$delay getMaster] getName]
  foreach master {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} {
    $delay swapMaster [$db findMaster $master]
    set faster [lindex [dict get [tree_arrivals $tree] $root] 2]
    if {$faster <= 340.0} break
  }
  utl::info FLW 114 [format "tree %s: latest pin %.1f ps, delay buffer %s from %s to %s, now %.1f ps" $root \
    $latest [$delay getName] $previous $master $faster]
}

# REPAIR
# Sizing, threshold swaps and pin swaps on the extracted wires, hold buffers at SS, and the slew and capacitance
# drivers sized up.
# A net that repair creates has no parasitics in this session, so setup repair adds no buffer here and electrical
# repair buffers nothing. The first ECO repaired slew here and put the smallest buffers (HB1xp67) on wires of
# 40 fF, with slews up to 1,030 ps once routed. Buffering also reads the global routes, which the detailed router
# has trimmed, and it stopped on a net whose guides reach 1 of its 10 pins (RSZ-0074).
repair_setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose
dict for {name driver} [slew_drivers] {
  upsize_for_slew $driver
}
for {set count 0} {$count < 20} {incr count} {
  lassign [worst_capacitance_pin] name slack
  if {$name eq "" || $slack >= 0.0 || ![upsize_for_capacitance [get_pins $name]]} break
}
detailed_placement
set changed_nets [finish_eco_repair $before $flow_build/reports/eco_congestion.rpt]
utl::info FLW 102 "[dict size $changed_nets] nets are routed again"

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
