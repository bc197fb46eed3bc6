# BUILD FOLDER AND THREADS
# Both come from make, so that several builds can run side by side with a fixed thread count each.
set flow_build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set flow_build $::env(FLOW_BUILD)
}
set flow_threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

# TARGETS OF THE PLAN
set design_name helston_smt
set target_utilization 0.52
set aspect_ratio 4.0
set min_routing_layer M2
set max_routing_layer M7
set scan_chain_count 16
set bank_count 4
set bank_channel_width 12.0

# FLOORPLAN SETTINGS
set macro_halo 1.08
set ring_chain 15

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set scan_flop_area_master SDFHx1_ASAP7_75t_R

# The slow corner, where the targets hold, unless a stage names another. One corner a session: with two loaded, a
# divided clock would take the slow corner's latency up to its gate at the fast one too.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
source flow/libraries.tcl
set vt_tags [lmap vt $vt_list { string range $vt 0 end-2 }]

# Synchronizer first stages, which no scan chain may end on.
set sync_first_stage_pattern {*sync*first_stage*}

# SETUP REPAIR
# A stage that changes cells holds SLVT back once its database is read, and setup repair alone opens SLVT logic,
# so that the share stays on the failing paths. Registers, latches and clock gates never take SLVT, and hold and
# electrical repair keep to RVT and LVT.
proc repair_setup {args} {
  set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
  unset_dont_use $slvt_cells
  set_dont_use [get_lib_cells {*/DFF*_SL */SDF*_SL */DHL*_SL */DLL*_SL */ICG*_SL}]
  repair_timing -setup {*}$args
  set_dont_use $slvt_cells
}

# GLOBAL ROUTE OVERFLOW
# The router writes one entry for each overflowed gcell into its congestion report, and no report without any.
proc congested_gcells {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# STAGE CHECKS
# Any STA warning while the mode's SDC is read (a name that matches nothing, an empty list) stops the stage, and so
# does any finding of check_setup.
proc check_constraints {mode} {
  utl::teeStringBegin
  read_sdc constraints/$mode.sdc
  set sdc_messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-.*$} $sdc_messages]
  if {[llength $warnings]} {
    utl::error FLW 1 "constraints/$mode.sdc: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
  utl::info FLW 13 "constraints/$mode.sdc: every name matched"

  # OpenSTA passes no rising edge through an ICG whose test enable is held high, so in shift its registers would
  # read as unclocked. The session frees the test enables here, which sign-off does not need.
  if {$mode eq "shift"} {
    suppress_message STA 1521
    set gates [get_cells -filter "ref_name =~ ICG*" *]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }

  check_endpoints $mode
}

proc check_endpoints {mode} {
  utl::teeStringBegin
  check_setup -verbose
  set setup_messages [utl::teeStringEnd]
  if {[regexp {Warning: There (?:are|is) \d+ [^\n]*} $setup_messages finding]} {
    utl::error FLW 2 "check_setup in $mode: $finding"
  }
  utl::info FLW 3 "$mode: check_setup is clean"
}

# Macros stay where the floorplan put them: inside the core, on the site and row grid, apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    utl::error FLW 4 "no macro in the design"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::error FLW 5 "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 6 "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      utl::error FLW 7 "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 8 "$name overlaps [$other getName]"
      }
    }
  }
  utl::info FLW 9 "[llength $macros] macros are fixed, inside the core, on the grid and apart"
}

# Every supply pin is on its net, and each net passes the grid's own check. Before legalization the cells are off
# the rails, so only the grid itself is checked then.
proc check_supplies {{legalized 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          utl::warn FLW 10 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 11 "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$legalized} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  utl::info FLW 12 "every supply pin is connected and the grid of VDD and VSS is whole"
}
