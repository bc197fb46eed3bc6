source flow/common.tcl
source flow/clock_trees.tcl
read_db $flow_build/detail_place.odb
source $platform_dir/setRC.tcl
check_constraints func
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK WIRES
# Tree nets above the leaves go on M6 and M7, the leaves on the signal layers. The trunk takes five times the
# width and twice the spacing. The width tables of M6 and M7 allow only odd multiples of the minimum width, and a
# double-width wire breaks the deck's M6.W.3.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_wire_rc -clock -layers {M6 M7}
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {*2}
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

# CLOCK CELLS
# The trunk, the register trees and the register file clock buffers take SLVT cells, which cut the insertion delay
# by about a fifth at SS. Clock gates stay LVT, and the delay buffers of tree matching stay LVT.
set clock_cells [get_lib_cells {*/BUFx*_ASAP7_75t_SL */CKINVDC*_ASAP7_75t_SL}]

# TRUNK
# A root buffer at the west pin carries clk_core to an inverter halfway to the centre of the core. From the centre
# the trunk splits east and west, and each half drives one inverter in the middle of each of its four columns, so
# that every column is fed at nearly the same wire length from the root. Inverters drive the long trunk wires in
# half the time of buffers, and the four of them on every path keep the clock's sense.
# The trunk takes CKINVDCx12 rather than CKINVDCx20. Extraction gives the wide trunk the resistance of a
# minimum-width wire, so most of each stage's delay is that resistance charging the next inverter's input.
set trunk_inverter CKINVDCx12_ASAP7_75t_SL
set center_x [expr {$core_x + $core_width / 2}]
set root [add_buffer BUFx12f_ASAP7_75t_SL clock_trunk_root $clock_net [expr {$core_x + 0.5}] $trunk_y]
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
set register_root_master BUFx12f_ASAP7_75t_SL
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
unset_dont_use $clock_cells
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 32 \
  -sink_clustering_max_diameter 24 -apply_ndr none -repair_clock_nets
set_dont_use $clock_cells
report_cts

detailed_placement

# TREE WALKS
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

# TREE ROOTS
set roots [clock_tree_roots]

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

  # A leaf that a clock gate drives has no buffer to stand beside, so the pin's buffer hangs on the gate's output.
  set leaf_input [$leaf_buffer findITerm A]
  set input_net [expr {$leaf_input eq "NULL" ? $best : [$leaf_input getNet]}]
  set buffer [add_buffer BUFx24_ASAP7_75t_SL clock_macro_[incr macro_count] $input_net [microns $pin_x] [microns $pin_y]]
  $iterm connect [[$buffer findITerm Y] getNet]
  utl::info FLW 76 [format "%s/%s takes %s beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $net_name [$leaf_buffer getName]]
}
detailed_placement

# TREE MATCHING
# The placement's wire model gives the trunk more resistance than its wide routes have, so the trees are matched
# again on the global routes, and insertion delay is judged on the extracted routes.
set_propagated_clock [all_clocks]
match_trees $roots placement clock_delay
detailed_placement
estimate_parasitics -placement
set failures [report_trees $roots]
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
