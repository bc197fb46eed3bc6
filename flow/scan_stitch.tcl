source flow/common.tcl
read_db $flow_build/place.odb
check_constraints func
set block [ord::get_db_block]

# CHAIN MEMBERS
# One chain takes the registers on clk_ring, and its pins stand beside the ring ports. The other chains share every
# remaining scan flop, which in shift all run on clk_scan.
set ring_flops {}
foreach cell [all_registers -clock clk_ring -cells] {
  dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set ring_members {}
set core_members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set member [list $inst $x $y]
  if {[dict exists $ring_flops [$inst getName]]} {
    lappend ring_members $member
  } else {
    lappend core_members $member
  }
}
if {![llength $ring_members] || [llength $ring_members] != [dict size $ring_flops]} {
  utl::error FLW 40 "[dict size $ring_flops] registers on clk_ring, of which [llength $ring_members] are scan flops"
}

# ORDER
# The remaining flops are cut into horizontal bands by height, one a chain, lowest first like the scan pins on the
# east edge. Inside a band or the ring's set, the chain runs west along the lower half and back east along the
# upper half, so that both ends lie near the pins.
proc loop_order {members} {
  set by_height [lsort -real -index 2 $members]
  set half [expr {[llength $by_height] / 2}]
  set outward [lsort -real -decreasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set inward [lsort -real -increasing -index 1 [lrange $by_height $half end]]
  return [lmap member [concat $outward $inward] { lindex $member 0 }]
}

set band_count [expr {$scan_chain_count - 1}]
set by_height [lsort -real -index 2 $core_members]
set chains {}
for {set band 0} {$band < $band_count} {incr band} {
  set first [expr {$band * [llength $by_height] / $band_count}]
  set last [expr {($band + 1) * [llength $by_height] / $band_count - 1}]
  lappend chains [loop_order [lrange $by_height $first $last]]
}
set chains [linsert $chains $ring_chain [loop_order $ring_members]]

# A chain must not end on a synchronizer's first stage, where the crossing check would see scan_out as its
# destination. Such an end swaps places with the nearest earlier flop that is not one.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set end [expr {[llength $order] - 1}]
  set swap $end
  while {$swap >= 0 && [string match $sync_first_stage_pattern [[lindex $order $swap] getName]]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 41 "chain $chain holds only synchronizer first stages"
  }
  if {$swap != $end} {
    set moved [lindex $order $swap]
    set order [lreplace $order $swap $swap [lindex $order $end]]
    lset order $end $moved
    lset chains $chain $order
  }
}

# STITCH
# Each SI leaves its own flop's QN and takes the previous flop's, the first one the scan_in port. Each scan_out port
# leaves its tie in the RTL for the last QN, and the tie and any buffer behind it go once nothing else reads them.
# The port buffers come with the others at detailed placement.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port [$block findBTerm scan_out\[$chain\]]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous

  while {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $next
  }
  utl::info FLW 43 "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# SCAN ENABLE TREE
# scan_enable has a load on every flop, and repair_design takes longer on that one net than on the rest of the
# design. It gets a tree here from the chains' order, which follows placement: a BUFx4 for each run of 32 flops
# along a chain, and above the runs a tree that halves each chain's runs by position until a net has at most four
# loads, with a BUFx4 at the centre of each half, under a BUFx12 for each chain. On run Q, where each chain's BUFx12
# drove all of its runs' buffers on one net, repair left nets of 150 um with 18 loads, and 198 run buffers took
# 380 to 433 ps of slew at SS once routed, against the 320 ps limit. Repair at detailed placement sizes the tree's
# buffers and buffers its long wires as they need.
proc place_at_centroid {inst members} {
  set x 0
  set y 0
  foreach member $members {
    lassign [$member getLocation] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $inst setPlacementStatus PLACED
}

# Splits the loads in two by position across their wider extent, so that each half is as compact as the loads
# allow.
proc split_by_position {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [$load getLocation] $axis] [$load getName] $load]
  }
  set sorted [lmap entry [lsort -index 0 -integer [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc connect_enable_tree {net loads name} {
  global block node_buffer enable_tree_max_loads
  if {[llength $loads] <= $enable_tree_max_loads} {
    foreach load $loads {
      [$load findITerm A] connect $net
    }
    return 0
  }
  set count 0
  foreach half [split_by_position $loads] side {0 1} {
    if {[llength $half] == 1} {
      [[lindex $half 0] findITerm A] connect $net
      continue
    }
    set half_net [odb::dbNet_create $block ${name}_$side]
    set buffer [odb::dbInst_create $block $node_buffer ${name}_${side}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $half_net
    place_at_centroid $buffer $half
    incr count [expr {1 + [connect_enable_tree $half_net $half ${name}_$side]}]
  }
  return $count
}

set scan_enable [[$block findBTerm scan_enable] getNet]
set chain_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set run_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set node_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set run_length 32
set enable_tree_max_loads 4
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set chain_net [odb::dbNet_create $block scan_enable_chain_$chain]
  set driver [odb::dbInst_create $block $chain_buffer scan_enable_chain_${chain}_buffer]
  [$driver findITerm A] connect $scan_enable
  [$driver findITerm Y] connect $chain_net
  place_at_centroid $driver $order
  set run_buffers {}
  for {set first 0} {$first < [llength $order]} {incr first $run_length} {
    set run [lrange $order $first [expr {$first + $run_length - 1}]]
    set run_net [odb::dbNet_create $block scan_enable_chain_${chain}_$first]
    set buffer [odb::dbInst_create $block $run_buffer scan_enable_chain_${chain}_${first}_buffer]
    [$buffer findITerm Y] connect $run_net
    place_at_centroid $buffer $run
    lappend run_buffers $buffer
    foreach inst $run {
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $run_net
    }
  }
  set nodes [connect_enable_tree $chain_net $run_buffers scan_enable_chain_${chain}_node]
  utl::info FLW 47 "chain $chain: scan enable to [llength $run_buffers] runs through $nodes tree buffers"
}
global_connect

# CHECKS
check_macros
check_supplies 0
check_endpoints func

write_db $flow_build/scan_stitch.odb
