source flow/common.tcl
read_db $flow_build/detail_place.odb
source $platform_dir/setRC.tcl
check_constraints func
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK WIRES
# Tree nets above the leaves go on M6 and M7, the leaves on the signal layers. The trunk takes double width and
# spacing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_wire_rc -clock -layers {M6 M7}
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk_ndr [$block findNonDefaultRule clock_trunk]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc place_cell {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [microns [expr {$x / [llength $iterms]}]] [microns [expr {$y / [llength $iterms]}]]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A buffer of the given master at x, y that drives a new net from the net given.
proc add_buffer {master_name name input_net x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  place_cell $inst $x $y
  return $inst
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# MACRO CLOCK PINS
# The tree builder would give the register files a macro tree of their own, clocked well before the flops beside
# them. Their clock pins come off the clock nets here and join the register tree's leaves once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 70 "[llength $macro_clock_pins] register file clock pins taken off the clock nets"

# UNIT REGIONS
# The core is cut into the eight columns of the ingress lanes, each split at the bank row's centre line into a
# south and a north region. Each region takes one branch of the trunk.
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set column_width [expr {$core_width / 8}]
set trunk_y [expr {$core_y + $core_height / 2}]

proc region_of {inst} {
  global core_x column_width trunk_y
  lassign [$inst getLocation] x y
  set column [expr {min(7, max(0, int(([microns $x] - $core_x) / $column_width)))}]
  set row [expr {[microns $y] < $trunk_y ? "south" : "north"}]
  return ${row}_$column
}

set regions {}
for {set column 0} {$column < 8} {incr column} {
  lappend regions south_$column north_$column
}

# Register sinks of clk_core by region, and the other loads of the clock net: the clock gates and the ring clock
# mux's test input.
set clock_net [[$block findBTerm clk_core] getNet]
set region_sinks [dict create]
set gates {}
set ring_mux ""
foreach iterm [sinks_of $clock_net] {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    lappend gates $inst
  } elseif {[string match AO22* $master_name]} {
    set ring_mux $inst
  } else {
    dict lappend region_sinks [region_of $inst] $iterm
  }
}
if {$ring_mux eq ""} {
  utl::error FLW 74 "the ring clock mux is not on clk_core"
}

# CLOCK GATES BY REGION
# The placer leaves each divided clock's registers spread over several regions. Each gate gets a copy in every
# region that holds its registers, so that every gated tree is as small as a region's own tree and starts from
# the same branch. The largest group keeps the original gate and its net.
set gate_master ICGx4_ASAP7_75t_L
set gate_trees {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [sinks_of $gated_net] {
    dict lappend groups [region_of [$iterm getInst]] $iterm
  }

  # A group of fewer than 8 registers joins the nearest larger group of its gate, as long as that one is within
  # a column's width, rather than load the trunk with a gate copy of its own.
  set large {}
  dict for {region members} $groups {
    if {[llength $members] >= 8} {
      lappend large $region
    }
  }
  dict for {region members} $groups {
    if {$region in $large} continue
    lassign [centroid $members] x y
    set nearest ""
    set best $column_width
    foreach candidate $large {
      lassign [centroid [dict get $groups $candidate]] candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $candidate
      }
    }
    if {$nearest ne ""} {
      dict set groups $nearest [concat [dict get $groups $nearest] $members]
      dict unset groups $region
    }
  }
  set by_size {}
  dict for {region members} $groups {
    lappend by_size [list [llength $members] $region]
  }

  set first 1
  foreach entry [lsort -integer -decreasing -index 0 $by_size] {
    set region [lindex $entry 1]
    set members [dict get $groups $region]
    if {$first} {
      set copy $gate
      set net $gated_net
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
      set net [odb::dbNet_create $block "[$gated_net getName]_$region"]
      $net setSigType CLOCK
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $members {
        move_pin $iterm $net
      }
    }
    $copy swapMaster [$db findMaster $gate_master]
    lassign [centroid $members] x y
    place_cell $copy $x $y
    lappend gate_trees [list $copy $region $net]
  }
}
utl::info FLW 71 "[llength $gates] clock gates serve [llength $gate_trees] gated trees"

# TRUNK
# A root buffer at the west pin carries clk_core to an inverter halfway to the centre of the core. From the centre
# the trunk splits east and west, and each half drives one inverter in the middle of each of its four columns, so
# that every column is fed at nearly the same wire length from the root. Inverters drive the long trunk wires in
# half the time of buffers, and the four of them on every path keep the clock's sense.
set trunk_inverter CKINVDCx20_ASAP7_75t_L
set center_x [expr {$core_x + $core_width / 2}]
set root [add_buffer BUFx12f_ASAP7_75t_L clock_trunk_root $clock_net [expr {$core_x + 0.5}] $trunk_y]
set feed [add_buffer $trunk_inverter clock_trunk_feed [[$root findITerm Y] getNet] \
  [expr {($core_x + $center_x) / 2}] $trunk_y]
set center [add_buffer $trunk_inverter clock_trunk_center [[$feed findITerm Y] getNet] $center_x $trunk_y]
set trunk_nets [lmap inst [list $root $feed $center] { [$inst findITerm Y] getNet }]
set column_taps {}
foreach side {west east} {
  set half_x [expr {$center_x + ($side eq "west" ? -1 : 1) * $core_width / 4}]
  set half [add_buffer $trunk_inverter clock_trunk_$side [[$center findITerm Y] getNet] $half_x $trunk_y]
  lappend trunk_nets [[$half findITerm Y] getNet]
  for {set index 0} {$index < 4} {incr index} {
    set column [llength $column_taps]
    set tap [add_buffer $trunk_inverter clock_trunk_column_$column [[$half findITerm Y] getNet] \
      [expr {$core_x + ($column + 0.5) * $column_width}] $trunk_y]
    lappend trunk_nets [[$tap findITerm Y] getNet]
    lappend column_taps $tap
  }
}

# BRANCHES
# Each region takes one branch of its column's net. The branch feeds the region's register tree root, which stands
# at the centre of the region's registers, and the region's clock gate copies, so that the register tree and the
# gated trees start at the same depth. A buffer at each branch would cost one more stage of insertion delay.
set register_root_master BUFx12f_ASAP7_75t_L
set tree_nets {}
set register_roots {}
foreach region $regions {
  lassign [split $region _] row column
  set branch_net [[[lindex $column_taps $column] findITerm Y] getNet]
  foreach tree $gate_trees {
    if {[lindex $tree 1] eq $region} {
      move_pin [[lindex $tree 0] findITerm CLK] $branch_net
    }
  }
  if {![dict exists $region_sinks $region]} continue
  set members [dict get $region_sinks $region]
  lassign [centroid $members] x y
  set root [add_buffer $register_root_master clock_registers_$region $branch_net $x $y]
  set root_net [[$root findITerm Y] getNet]
  foreach iterm $members {
    move_pin $iterm $root_net
  }
  lappend tree_nets [$root_net getName]
  lappend register_roots [list $root $region]
}

# The ring clock mux passes clk_core in shift mode only. Its test input hangs on the branch of its column.
set column [lindex [split [region_of $ring_mux] _] 1]
move_pin [$ring_mux findITerm A1] [[[lindex $column_taps $column] findITerm Y] getNet]
foreach tree $gate_trees {
  lappend tree_nets [[lindex $tree 2] getName]
}
lappend tree_nets [[[$ring_mux findITerm Y] getNet] getName]

foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_ndr
}
if {[llength [sinks_of $clock_net]] != 1} {
  utl::error FLW 72 "clk_core still has [llength [sinks_of $clock_net]] loads besides the trunk root"
}
utl::info FLW 73 "[llength $trunk_nets] trunk nets, [llength $tree_nets] trees to build"
detailed_placement

# REGISTER TREES
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 32 \
  -sink_clustering_max_diameter 24 -apply_ndr none -repair_clock_nets
report_cts

detailed_placement

# TREE WALKS
proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# The leaf nets below a tree's root net.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [sinks_of $net] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[is_tree_cell $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set leaves [concat $leaves [leaf_nets [$output getNet]]]
    } elseif {![is_tree_cell $inst]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

# The tree root above a clock pin: the first cell upstream whose name is a key of roots.
proc root_above {iterm roots} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [$inst getName]
    }
    if {![is_tree_cell $inst]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

# TREE ROOTS
# Each register tree starts at its region's root buffer, each gated tree at its gate copy. The pin where a
# tree takes the branch is where delay goes in when trees are matched.
set roots [dict create]
foreach entry $register_roots {
  lassign $entry inst region
  dict set roots [$inst getName] [list clk_core $region [$inst findITerm A]]
}
foreach entry $gate_trees {
  lassign $entry inst region net
  set clock [expr {[string match *div4* [$inst getName]] ? "clk_div4" : "clk_div2"}]
  dict set roots [$inst getName] [list $clock $region [$inst findITerm CLK]]
}

# REGISTER FILE CLOCKS
# Each register file clock pin takes a leaf buffer of its own, a sibling of the leaf buffer nearest to it among
# the trees of its clock: clk_core's register trees, or the late queue's read gate. A register file clock pin
# loads 25 fF, which would slow the flops of a shared leaf.
set macro_count 0
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  set candidates {}
  if {$net_name eq "clk_core"} {
    foreach root $register_roots {
      lappend candidates [[[lindex $root 0] findITerm Y] getNet]
    }
  } else {
    foreach tree $gate_trees {
      if {[string match ${net_name}* [[lindex $tree 2] getName]]} {
        lappend candidates [lindex $tree 2]
      }
    }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach tree_net $candidates {
    foreach leaf [leaf_nets $tree_net] {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 75 "no leaf of $net_name for [[$iterm getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set buffer [add_buffer BUFx24_ASAP7_75t_L clock_macro_[incr macro_count] [[$leaf_buffer findITerm A] getNet] \
    [microns $pin_x] [microns $pin_y]]
  $iterm connect [[$buffer findITerm Y] getNet]
  utl::info FLW 76 [format "%s/%s takes %s beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $net_name [$leaf_buffer getName]]
}
detailed_placement

# TREE ARRIVALS
# Mean, earliest and latest arrival of each tree's clock pins at SS, from the placement's wires.
proc tree_arrivals {} {
  global roots
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set root [root_above $iterm $roots]
    if {$root eq ""} continue
    dict lappend arrivals $root [get_property $pin arrival_max_rise]
  }
  set result [dict create]
  dict for {root values} $arrivals {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set result $root [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $result
}

# TREE MATCHING
# Every tree's mean arrival is brought to within 8 ps of the latest tree's, so that registers of either clock
# that exchange data see the same edge in every region. A tree short by more than 30 ps gets a delay buffer ahead
# of its root. A smaller difference is taken up by a weaker or stronger root cell, a register tree's buffer or a
# gate copy, one size a round.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tolerance 8.0
set delay_master BUFx2_ASAP7_75t_L
set root_sizes [dict create \
  clk_core {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  clk_div2 {ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L} \
  clk_div4 {ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L}]
set delay_count 0
set target ""
for {set round 1} {$round <= 16} {incr round} {
  set arrivals [tree_arrivals]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[lmap {root entry} $arrivals { lindex $entry 0 }]]
  }
  set delays 0
  set resized 0
  dict for {root entry} $arrivals {
    set shortfall [expr {$target - [lindex $entry 0]}]
    lassign [dict get $roots $root] clock region pin
    set inst [$block findInst $root]
    set sizes [dict get $root_sizes $clock]
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$shortfall > 30.0 || ($shortfall > $tolerance && $size == [llength $sizes] - 1)} {
      lassign [$inst getLocation] x y
      set delay [odb::dbInst_create $block [$db findMaster $delay_master] clock_delay_[incr delay_count]]
      set delayed_net [odb::dbNet_create $block clock_delay_${delay_count}_out]
      $delayed_net setSigType CLOCK
      [$delay findITerm A] connect [$pin getNet]
      [$delay findITerm Y] connect $delayed_net
      move_pin $pin $delayed_net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr delays
    } elseif {$shortfall > $tolerance} {
      $inst swapMaster [$db findMaster [lindex $sizes $size+1]]
      incr resized
    } elseif {$shortfall < -$tolerance && $size > 0} {
      $inst swapMaster [$db findMaster [lindex $sizes $size-1]]
      incr resized
    }
  }
  utl::info FLW 77 [format "matching round %d: target %.1f ps, %d delay buffers added, %d roots resized" \
    $round $target $delays $resized]
  if {!$delays && !$resized} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# TREE REPORT
set arrivals [tree_arrivals]
set clock_limits {clk_core 350.0 clk_div2 420.0 clk_div4 420.0}
set by_clock [dict create]
foreach root [lsort [dict keys $arrivals]] {
  lassign [dict get $roots $root] clock region
  lassign [dict get $arrivals $root] mean earliest latest count
  utl::report [format "%-8s %-8s %5d pins  arrival %6.1f to %6.1f, mean %6.1f ps  (%s)" $clock $region $count \
    $earliest $latest $mean $root]
  dict lappend by_clock $clock $earliest $latest
}
# The placement's wire model gives the trunk the resistance of a single-width M6 and M7 wire, about twice what
# its double width has, so insertion delay is judged again on the extracted routes. Spread does not depend on it:
# every register sees the same trunk.
set failures {}
set all_arrivals {}
dict for {clock values} $by_clock {
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set all_arrivals [concat $all_arrivals $values]
  utl::info FLW 78 [format "%s: insertion %.1f to %.1f ps, spread %.1f ps" $clock $earliest $latest \
    [expr {$latest - $earliest}]]
  if {$latest > [dict get $clock_limits $clock]} {
    utl::warn FLW 82 [format "%s insertion %.1f ps over %.0f on the placement's wire model" $clock $latest \
      [dict get $clock_limits $clock]]
  }
  if {$latest - $earliest > 80.0} {
    lappend failures [format "%s spread %.1f ps over 80" $clock [expr {$latest - $earliest}]]
  }
}
set spread [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
utl::info FLW 79 [format "clk_core and divided clocks together: spread %.1f ps" $spread]
if {$spread > 80.0} {
  lappend failures [format "spread of clk_core and the divided clocks %.1f ps over 80" $spread]
}
set slew_worst 0.0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set slew_worst [expr {max($slew_worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
utl::info FLW 80 [format "worst clock pin slew at SS %.1f ps" $slew_worst]
report_clock_latency
report_clock_skew
if {[llength $failures]} {
  utl::error FLW 81 "clock tree misses its targets: [join $failures {; }]"
}

# POST-TREE REPAIR
# Port budgets count from the tree's mean arrivals once clock_tree_built is set, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
check_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup repair works on the worst 5% of the failing endpoints. While nearly every endpoint fails, the full
# repair gains a few ps an hour on paths that need shorter logic, not sizing.
repair_design -verbose
repair_setup -repair_tns 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_endpoints func
estimate_parasitics -placement
report_design_area
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_build/cts.odb
