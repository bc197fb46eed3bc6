# TREE WALKS
proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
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
# Each register tree starts at its region's root buffer, each gated tree at its gate copy. The pin where a tree
# takes the branch is where delay goes in when trees are matched.
proc clock_tree_roots {} {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_registers_(.*)$} $name -> region]} {
      dict set roots $name [list clk_core $region [$inst findITerm A]]
    } elseif {[string match ICG* $master]} {
      set clock [expr {[string match *div4* $name] ? "clk_div4" : "clk_div2"}]
      dict set roots $name [list $clock [string map {\\ {}} $name] [$inst findITerm CLK]]
    }
  }
  return $roots
}

# TREE ARRIVALS
# Mean, earliest and latest arrival of each tree's clock pins at the session's corner.
proc tree_arrivals {roots} {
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

# EARLIER DELAY BUFFERS
# Matching only ever adds delay, so a tree padded on the placement's wires would set the target on the routes. The
# buffers of the earlier matching come out and each root goes back to the size that the clock tree stage gave it.
proc strip_delays {roots} {
  set db [ord::get_db]
  set base_sizes {clk_core BUFx12f_ASAP7_75t_SL clk_div2 ICGx4_ASAP7_75t_L clk_div4 ICGx4_ASAP7_75t_L}
  set removed 0
  dict for {root entry} $roots {
    lassign $entry clock region pin
    while {1} {
      set net [$pin getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^clock_(route_)?delay_\d+$} [[$driver getInst] getName]]} break
      set delay [$driver getInst]
      set input_net [[$delay findITerm A] getNet]
      $pin disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      $pin connect $input_net
      incr removed
    }
    [[ord::get_db_block] findInst $root] swapMaster [$db findMaster [dict get $base_sizes $clock]]
  }
  utl::info FLW 84 "$removed delay buffers of the earlier matching taken out"
}

# TREE MATCHING
# Every tree's mean arrival is brought to within 8 ps of the latest tree's, so that registers of either clock that
# exchange data see the same edge in every region. A tree short by more than 30 ps gets a delay buffer ahead of
# its root. A smaller difference is taken up by a weaker or stronger root cell, a register tree's buffer or a gate
# copy, one size a round. The wire model is the stage's own: the placement's, or the global routes', in which case
# each round's cells are legalized and their nets routed again before the next round is judged.
proc match_trees {roots wire_model delay_prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tolerance 8.0
  set delay_master BUFx2_ASAP7_75t_L
  set root_sizes [dict create \
    clk_core {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} \
    clk_div2 {ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L} \
    clk_div4 {ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L}]
  set delay_count 0
  set target ""
  if {$wire_model eq "global_routing"} {
    global_route -start_incremental
    strip_delays $roots
    global_route -end_incremental -allow_congestion
  }
  estimate_parasitics -$wire_model
  for {set round 1} {$round <= 16} {incr round} {
    set arrivals [tree_arrivals $roots]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[lmap {root entry} $arrivals { lindex $entry 0 }]]
    }
    set delays 0
    set resized 0
    if {$wire_model eq "global_routing"} {
      global_route -start_incremental
    }
    dict for {root entry} $arrivals {
      set shortfall [expr {$target - [lindex $entry 0]}]
      lassign [dict get $roots $root] clock region pin
      set inst [$block findInst $root]
      set sizes [dict get $root_sizes $clock]
      set size [lsearch $sizes [[$inst getMaster] getName]]
      if {$size < 0} {
        utl::error FLW 83 "tree root $root is a [[$inst getMaster] getName], which is not among its sizes"
      }
      if {$shortfall > 30.0 || ($shortfall > $tolerance && $size == [llength $sizes] - 1)} {
        lassign [$inst getLocation] x y
        set delay [odb::dbInst_create $block [$db findMaster $delay_master] ${delay_prefix}_[incr delay_count]]
        set delayed_net [odb::dbNet_create $block ${delay_prefix}_${delay_count}_out]
        $delayed_net setSigType CLOCK
        [$delay findITerm A] connect [$pin getNet]
        [$delay findITerm Y] connect $delayed_net
        $pin disconnect
        $pin connect $delayed_net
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
    if {$wire_model eq "global_routing"} {
      detailed_placement
      global_route -end_incremental -allow_congestion
    }
    utl::info FLW 77 [format "matching round %d: target %.1f ps, %d delay buffers added, %d roots resized" \
      $round $target $delays $resized]
    if {!$delays && !$resized} break
    estimate_parasitics -$wire_model
  }
}

# TREE REPORT
# One line a tree, then insertion and spread for each clock and for all of them together. Returns the spreads
# over 80 ps.
proc report_trees {roots} {
  set arrivals [tree_arrivals $roots]
  set clock_limits {clk_core 350.0 clk_div2 420.0 clk_div4 420.0}
  set by_clock [dict create]
  foreach root [lsort [dict keys $arrivals]] {
    lassign [dict get $roots $root] clock region
    lassign [dict get $arrivals $root] mean earliest latest count
    utl::report [format "%-8s %-8s %5d pins  arrival %6.1f to %6.1f, mean %6.1f ps  (%s)" $clock $region $count \
      $earliest $latest $mean $root]
    dict lappend by_clock $clock $earliest $latest
  }
  set failures {}
  set all_arrivals {}
  dict for {clock values} $by_clock {
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set all_arrivals [concat $all_arrivals $values]
    utl::info FLW 78 [format "%s: insertion %.1f to %.1f ps, spread %.1f ps" $clock $earliest $latest \
      [expr {$latest - $earliest}]]
    if {$latest > [dict get $clock_limits $clock]} {
      utl::warn FLW 82 [format "%s insertion %.1f ps over %.0f" $clock $latest [dict get $clock_limits $clock]]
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
  utl::info FLW 80 [format "worst clock pin slew %.1f ps" $slew_worst]
  return $failures
}
