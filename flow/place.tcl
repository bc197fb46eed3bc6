source flow/common.tcl
read_db $flow_build/scan_swap.odb
source $platform_dir/setRC.tcl
check_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# Signals stay on M2 to M7, clocks on M4 to M7, for the placer's congestion estimate as for routing later.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# UNITS
# Registers keep their RTL names, and the synthesized logic is anonymous. Each piece of logic joins the unit of the
# nearest register that it feeds, and logic that feeds no register joins the unit that drives it. The banks, the
# late queue and the clock and reset unit join none.
set unit_patterns {
  {^gen_lane\\?\[(\d)\\?\]\.u_capture\.}            capture
  {^gen_lane\\?\[(\d)\\?\]\.}                      lane
  {^gen_lane_reset\\?\[(\d)\\?\]\.}                lane
  {^u_clock_reset\.gen_div2_gate\\?\[(\d)\\?\]\.}  lane
  {^u_crossbar(?:_reset)?\.}                       crossbar
  {^u_sorter(?:_reset)?\.}                         sorter
  {^gen_tree_half_reset\\?\[0\\?\]\.}              tree_west
  {^u_merge_tree\.gen_leaf\\?\[[0-3]\\?\]\.}       tree_west
  {^u_merge_tree\.gen_pair\\?\[[01]\\?\]\.}        tree_west
  {^u_merge_tree\.gen_half\\?\[0\\?\]\.}           tree_west
  {^gen_tree_half_reset\\?\[1\\?\]\.}              tree_east
  {^u_merge_tree\.gen_leaf\\?\[[4-7]\\?\]\.}       tree_east
  {^u_merge_tree\.gen_pair\\?\[[23]\\?\]\.}        tree_east
  {^u_merge_tree\.gen_half\\?\[1\\?\]\.}           tree_east
  {^u_merge_tree\.}                                egress
  {^u_tree_root_reset\.}                           egress
  {^u_egress(?:_reset|_port_hold)?\.}              egress
  {^u_clock_reset\.u_div4_egress_gate\.}           egress
  {^u_frame_control(?:_reset)?\.}                  frame_control
  {^u_ring_bridge(?:_reset)?\.}                    ring_bridge
  {^u_ring_node\.}                                 ring_bridge
  {^gen_bank(?:_reset)?\\?\[\d\\?\]\.}             {}
  {^u_late_queue(?:_reset)?\.}                     {}
  {^u_clock_reset\.}                               {}
}

set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  foreach {pattern name} $unit_patterns {
    if {[regexp $pattern [$inst getName] -> index]} {
      if {$name in {lane capture}} {
        append name _$index
      }
      dict set unit $inst $name
      lappend queue $inst
      break
    }
  }
}

set visited [dict create]
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set name [dict get $unit $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    if {[$net getSigType] ni {SIGNAL RESET}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver [$driver getInst]
    set master [$driver getMaster]
    if {[dict exists $unit $driver] || [$driver isFixed] || [$master isSequential] || [$master isBlock]} continue
    dict set unit $driver $name
    lappend queue $driver
  }
}

set visited [dict create]
set queue [dict keys $unit]
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set name [dict get $unit $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    if {[$net getSigType] ni {SIGNAL RESET}} continue
    foreach load [$net getITerms] {
      set load [$load getInst]
      if {[dict exists $unit $load] || [$load isFixed] || [[$load getMaster] isBlock]} continue
      dict set unit $load $name
      lappend queue $load
    }
  }
}

# The placer counts about one site more for each cell than its master's area, and so do the box sizes.
set row_site [[lindex [$block getRows] 0] getSite]
set members [dict create]
set unit_area [dict create]
dict for {inst name} $unit {
  if {$name eq ""} continue
  set master [$inst getMaster]
  dict lappend members $name $inst
  dict incr unit_area $name [expr {([$master getWidth] + [$row_site getWidth]) * [$master getHeight]}]
}
dict for {name area} $unit_area {
  dict set unit_area $name [expr {double($area) / $dbu / $dbu}]
}

# UNIT BOXES
# Boxes follow the floorplan. The lanes stand in columns under their pins along the south edge, and the crossbar
# lies between the two middle columns and the bank row. The capture queues stand in the strips beside the row,
# those of lanes 0 to 3 west of it and those of lanes 4 to 7 east of it. Every head feeds the arbiters, whose grants
# pop every head in the same cycle, so that loop spans only the row's width, and the long wire from each lane is
# the registered transfer into clk_core. The sorter lies north of the row with the root and egress above it at the
# centre of the north edge. Frame control lies west of the western queues and the ring bridge east of the eastern
# ones, and each half of the merge tree takes the rest of its side. Every box but the trees' is sized from its
# unit's cell area at the region density. The banks, the late queue and the resets keep the channels and the rows
# beside the bank row.
set region_density 0.57
set lane_offset 6.0

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_x0 $core_x1
set row_y0 $core_y1
set row_x1 $core_x0
set row_y1 $core_y0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_x0 [expr {min($row_x0, double([$box xMin]) / $dbu - $macro_halo)}]
  set row_y0 [expr {min($row_y0, double([$box yMin]) / $dbu - $macro_halo)}]
  set row_x1 [expr {max($row_x1, double([$box xMax]) / $dbu + $macro_halo)}]
  set row_y1 [expr {max($row_y1, double([$box yMax]) / $dbu + $macro_halo)}]
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set row_x0 [expr {$core_x0 + floor(($row_x0 - $core_x0) / $site_width + 1e-6) * $site_width}]
set row_y0 [expr {$core_y0 + floor(($row_y0 - $core_y0) / $row_height + 1e-6) * $row_height}]
set row_x1 [expr {$core_x0 + ceil(($row_x1 - $core_x0) / $site_width - 1e-6) * $site_width}]
set row_y1 [expr {$core_y0 + ceil(($row_y1 - $core_y0) / $row_height - 1e-6) * $row_height}]

proc box_area {name} {
  global unit_area region_density
  expr {[dict get $unit_area $name] / $region_density}
}

# Lanes and crossbar
set boxes [dict create]
set column [expr {($core_x1 - $core_x0) / 8}]
set crossbar_y0 [expr {$row_y0 - [box_area crossbar] / ($row_x1 - $row_x0)}]
dict set boxes crossbar [list [list $row_x0 $crossbar_y0 $row_x1 $row_y0]]
set lane_top {}
for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [expr {$core_x0 + $lane * $column}]
  set x1 [expr {$x0 + $column}]
  switch $lane {
    2 { set x1 [expr {$x1 - $lane_offset}] }
    3 { set x0 [expr {$x0 - $lane_offset}] }
    4 { set x1 [expr {$x1 + $lane_offset}] }
    5 { set x0 [expr {$x0 + $lane_offset}] }
  }
  set y1 [expr {$core_y0 + [box_area lane_$lane] / ($x1 - $x0)}]
  dict set boxes lane_$lane [list [list $x0 $core_y0 $x1 $y1]]
  lappend lane_top $y1
}

# Capture queues, the one of the lane nearest the crossbar lowest
set flank_height [expr {$row_y1 - $crossbar_y0}]
foreach {side lanes} {west {3 2 1 0} east {4 5 6 7}} {
  set area 0.0
  foreach lane $lanes {
    set area [expr {$area + [box_area capture_$lane]}]
  }
  set width [expr {$area / $flank_height}]
  set x0 [expr {$side eq "west" ? $row_x0 - $width : $row_x1}]
  set x1 [expr {$x0 + $width}]
  set y0 $crossbar_y0
  foreach lane $lanes {
    set y1 [expr {$y0 + [box_area capture_$lane] / $width}]
    dict set boxes capture_$lane [list [list $x0 $y0 $x1 $y1]]
    set y0 $y1
  }
  set flank_$side [list $x0 $x1]
}

# Sorter, root and egress
set center_x [expr {($core_x0 + $core_x1) / 2}]
set center_width [expr {([box_area sorter] + [box_area egress]) / ($core_y1 - $row_y1)}]
set center_x0 [expr {$center_x - $center_width / 2}]
set center_x1 [expr {$center_x + $center_width / 2}]
set sorter_y1 [expr {$row_y1 + [box_area sorter] / $center_width}]
dict set boxes sorter [list [list $center_x0 $row_y1 $center_x1 $sorter_y1]]
dict set boxes egress [list [list $center_x0 $sorter_y1 $center_x1 $core_y1]]

# Frame control and ring bridge beside the queues, then the tree halves
set west_top [tcl::mathfunc::max {*}[lrange $lane_top 0 2]]
set west_x1 [lindex $flank_west 0]
set west_x0 [expr {$west_x1 - [box_area frame_control] / ($row_y1 - $west_top)}]
dict set boxes frame_control [list [list $west_x0 $west_top $west_x1 $row_y1]]
dict set boxes tree_west [list [list $core_x0 $row_y1 $center_x0 $core_y1] [list $core_x0 $west_top $west_x0 $row_y1]]

set east_top [tcl::mathfunc::max {*}[lrange $lane_top 5 7]]
set east_x0 [lindex $flank_east 1]
set east_x1 [expr {$east_x0 + [box_area ring_bridge] / ($row_y1 - $east_top)}]
dict set boxes ring_bridge [list [list $east_x0 $east_top $east_x1 $row_y1]]
dict set boxes tree_east [list [list $center_x1 $row_y1 $core_x1 $core_y1] [list $east_x1 $east_top $core_x1 $row_y1]]

# SEED PLACEMENT
# Every cell of a unit starts at a random point of its unit's boxes, and the cells of no unit start in the bank
# row's band. The boxes are not made regions: the placer and the legalizer both keep every cell outside a group
# out of every dbRegion, whatever the region's type, so fences would also push out the repair buffers and the
# scan enable tree of later stages. Global placement starts from these positions and may move any cell outside
# the capture fences below.
expr {srand(1)}
proc seed_cell {inst box_list} {
  global dbu
  set total 0.0
  foreach box $box_list {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set pick [expr {rand() * $total}]
  foreach box $box_list {
    lassign $box x0 y0 x1 y1
    set pick [expr {$pick - ($x1 - $x0) * ($y1 - $y0)}]
    if {$pick <= 0} break
  }
  set master [$inst getMaster]
  set x [expr {round(($x0 + rand() * ($x1 - $x0)) * $dbu) - [$master getWidth] / 2}]
  set y [expr {round(($y0 + rand() * ($y1 - $y0)) * $dbu) - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

dict for {name box_list} $boxes {
  set box_area 0.0
  foreach box $box_list {
    lassign $box x0 y0 x1 y1
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
    utl::info FLW 50 [format "%s: box %.2f %.2f %.2f %.2f" $name $x0 $y0 $x1 $y1]
  }
  foreach inst [dict get $members $name] {
    seed_cell $inst $box_list
  }
  set fill [expr {[dict get $unit_area $name] / $box_area}]
  utl::info FLW 51 [format "%s: %d cells, %.1f um2 in %.1f um2 (%.1f%%)" $name \
    [llength [dict get $members $name]] [dict get $unit_area $name] $box_area [expr {100 * $fill}]]
}
set free_box [list [list [expr {$row_x0 - 20.0}] $row_y0 [expr {$row_x1 + 20.0}] $row_y1]]
dict for {inst name} $unit {
  if {$name eq ""} {
    seed_cell $inst $free_box
  }
}

# CAPTURE FENCES
# Left free, the placer pulls each capture queue back into its lane's column, since the lane's entry bus has four
# loads a bit in the queue. The queues are fenced in the strips beside the bank row for global placement only.
# The fences go before the database is written, so that the buffers of later stages may stand anywhere and the
# legalizer moves the queues' cells only locally.
set fences {}
foreach {side lanes} {west {0 1 2 3} east {4 5 6 7}} {
  lassign [set flank_$side] x0 x1
  set region [odb::dbRegion_create $block capture_$side]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($crossbar_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($row_y1 * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region capture_$side]
  foreach lane $lanes {
    foreach inst [dict get $members capture_$lane] {
      $group addInst $inst
    }
  }
  lappend fences $group $region
}

# GLOBAL PLACEMENT
# Routability-driven, at the density of the plain placement, from the seed positions. With the leaf buffers mapped
# on their own, the placer diverged near an overflow of 0.15, where the HPWL rose by 20% in ten iterations
# (GPL-0307), at the stock step limit and at 1.03. On run U's netlist it diverged at 1.03 once the overflow had
# reached 0.198, and at 1.02 it had not passed 0.39 after 3,500 iterations. It stops at 0.20, and detailed
# placement legalizes the rest.
global_placement -density 0.60 -routability_driven -max_phi_coef 1.03 -overflow 0.20 -skip_initial_place
foreach {group region} $fences {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# CHECKS
check_macros
check_supplies 0
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $flow_build/place.odb
