source flow/common.tcl
read_db $::env(FLOW_DATABASE)
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  utl::warn FLW 60 $message
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# FLOW SETTINGS
set expected {target_utilization 0.52 aspect_ratio 4.0 min_routing_layer M2 max_routing_layer M7
              scan_chain_count 16 bank_count 4 bank_channel_width 12.0}
dict for {name value} $expected {
  if {[set $name] != $value} {
    fail "setting $name is [set $name], the plan has $value"
  }
}

# UTILIZATION
# The core is sized for 52% with every flop counted as SDFHx1. Placed, with taps, port buffers and repair, the
# design may reach 60%: the tree and hold repair add up to about 8 points, and 68% is what routes clean.
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect_ratio) > 0.05} {
  fail [format "core is %.2f x %.2f um, an aspect ratio of %.3f" $core_width $core_height $ratio]
}
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$cell_area / $core_width / $core_height}]
utl::info FLW 61 [format "core %.2f x %.2f um, placed utilization %.1f%%" \
  $core_width $core_height [expr {100 * $utilization}]]
if {$utilization < $target_utilization - 0.005 || $utilization > 0.60} {
  fail [format "placed utilization is %.1f%%, outside 52%% to 60%%" [expr {100 * $utilization}]]
}

# MACRO ROW
# The banks stand in one row just north of mid-height, alternately MY and R0 from the west, so that each pair's pin
# edges face a channel of about 12 um and pairs stand back to back. The late queue closes the row with its pins
# facing away.
set banks {}
set queues {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend banks [list $inst [[$inst getBBox] xMin]] }
    fakeregfile_64x64  { lappend queues $inst }
    default            { fail "unexpected macro [$inst getName]" }
  }
}
set banks [lmap entry [lsort -integer -index 1 $banks] { lindex $entry 0 }]
if {[llength $banks] != $bank_count || [llength $queues] != 1} {
  fail "[llength $banks] frame banks and [llength $queues] late queues, the plan has $bank_count and 1"
} else {
  set row_bottom [[[lindex $banks 0] getBBox] yMin]
  set index 0
  foreach inst $banks {
    set box [$inst getBBox]
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is [$inst getOrient], its place in the row needs $orient"
    }
    if {[$box yMin] != $row_bottom} {
      fail "[$inst getName] is out of the row"
    }
    if {$index > 0} {
      set gap [microns [expr {[$box xMin] - [[[lindex $banks [expr {$index - 1}]] getBBox] xMax]}]]
      if {$index % 2 && abs($gap - $bank_channel_width) > 0.5} {
        fail [format "channel before %s is %.2f um" [$inst getName] $gap]
      }
      if {$index % 2 == 0 && $gap > 0.1} {
        fail [format "pairs before %s stand %.2f um apart" [$inst getName] $gap]
      }
    }
    incr index
  }
  set queue [lindex $queues 0]
  set queue_box [$queue getBBox]
  set west_box [[lindex $banks 0] getBBox]
  set east_box [[lindex $banks end] getBBox]
  set east_gap [expr {[$queue_box xMin] - [$east_box xMax]}]
  set west_gap [expr {[$west_box xMin] - [$queue_box xMax]}]
  if {!([$queue getOrient] eq "MY" && $east_gap >= 0 && $east_gap < 0.1 * $dbu ||
        [$queue getOrient] eq "R0" && $west_gap >= 0 && $west_gap < 0.1 * $dbu)} {
    fail "the late queue is not at an end of the row with its pins facing away ([$queue getOrient])"
  }
  set row_center_y [microns [expr {$row_bottom + [$west_box getDY] / 2}]]
  set row_west [expr {min([$west_box xMin], [$queue_box xMin])}]
  set row_east [expr {max([$east_box xMax], [$queue_box xMax])}]
  set row_center_x [microns [expr {($row_west + $row_east) / 2}]]
  set core_center_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set core_center_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
  # The plan puts the row one 2.16 um step of the macros' grid north of the core's centre, rounded to that grid
  # (Helston-SMT specification, Floorplan).
  set row_rise 2.16
  if {abs($row_center_y - $core_center_y - $row_rise) > 1.08 || abs($row_center_x - $core_center_x) > 1.08} {
    fail [format "macro row centre (%.2f, %.2f) is off the core centre (%.2f, %.2f) raised by %.2f um" \
      $row_center_x $row_center_y $core_center_x $core_center_y $row_rise]
  }
}

# M4 pins of every macro on the M4 tracks.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($center - $track_origin) % $track_step} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}

# KEEP-OUTS
# No cell and no row within the halo of a macro, except in the bank channels' own rows.
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_out]} {
      fail "row [$row getName] reaches into the keep-out of [$inst getName]"
      break
    }
  }
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keep_out]} {
      fail "[$cell getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}

# PIN SIDES
# Ingress on the south edge with each lane's pins inside its own eighth of the core, egress on the north edge, ring
# and test on the east edge, clock and reset on the west edge near mid-height. Signal pins stay on M2 to M7.
set min_level [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
set max_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set lane_width [expr {[$core dx] / 8.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set level [[$box getTechLayer] getRoutingLevel]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$level < $min_level || $level > $max_level} {
    fail "$name is on [[$box getTechLayer] getName]"
  }
  set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
                  [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  set expected_side [switch -glob $name {
    in_*    { expr {"south"} }
    out_*   { expr {"north"} }
    ring_*  - scan_* - clk_ring { expr {"east"} }
    clk_core - rst_n { expr {"west"} }
    default { expr {"none"} }
  }]
  if {$side ne $expected_side} {
    fail "$name is on the $side side, the plan puts it $expected_side"
    continue
  }
  set lane -1
  regexp {^in_data\[(\d+)\]$} $name -> bit
  if {[info exists bit]} {
    set lane [expr {$bit / 64}]
    unset bit
  }
  regexp {^in_(?:valid|ready)\[(\d)\]$} $name -> lane
  if {$lane >= 0} {
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
    if {$x < $lane * $lane_width || $x > ($lane + 1) * $lane_width} {
      fail "$name lies outside the column of lane $lane"
    }
  }
  if {$expected_side eq "west"} {
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2}]]
    if {abs($y) > 5.0} {
      fail [format "%s is %.1f um from mid-height" $name $y]
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, across any buffers, to the scan_out port of the same
# index. Every scan flop lies on exactly one chain, no chain mixes clk_ring registers with others, none ends on a
# synchronizer's first stage, and every SE pin hangs on scan_enable.
proc buffered_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port $port]
      }
    }
  }
  return $found
}

set ring_flops {}
foreach cell [all_registers -clock clk_ring -cells] {
  dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master_name]} {
    fail "[$inst getName] is a $master_name without scan"
  }
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ring_count 0
  set last ""
  while 1 {
    set next {}
    foreach load [buffered_loads $net] {
      lassign $load kind object
      if {$kind eq "port" && [string match scan_out* [$object getName]] ||
          $kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain splits or stops after [llength $next] ways at $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain passes $name twice or through a flop that is not a scan flop"
      break
    }
    dict set scan_flops $name 1
    incr length
    incr ring_count [dict exists $ring_flops $name]
    set last $name
    set net [[$inst findITerm QN] getNet]
  }
  if {$ring_count && $ring_count != $length} {
    fail "chain $chain mixes $ring_count clk_ring registers with [expr {$length - $ring_count}] others"
  }
  if {[string match $sync_first_stage_pattern $last]} {
    fail "chain $chain ends on the synchronizer first stage $last"
  }
  utl::info FLW 62 "chain $chain: $length flops[expr {$ring_count ? ", all on clk_ring" : ""}]"
}
set unchained [dict size [dict filter $scan_flops value 0]]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}

set scan_enable_loads [buffered_loads [[$block findBTerm scan_enable] getNet]]
set enabled 0
foreach load $scan_enable_loads {
  lassign $load kind object
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE"} {
    incr enabled
  }
}
if {$enabled != [dict size $scan_flops]} {
  fail "$enabled of [dict size $scan_flops] SE pins hang on scan_enable"
}

# ROUTING LAYERS
# Tracks on every signal layer, which the settings above bound to M2 to M7.
for {set level $min_level} {$level <= $max_level} {incr level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  if {[$block findTrackGrid $layer] eq "NULL"} {
    fail "no tracks on [$layer getName]"
  }
}

# VERDICT
if {[llength $failures]} {
  utl::error FLW 63 "floorplan check failed: [llength $failures] findings"
}
utl::info FLW 64 "floorplan check passed"
