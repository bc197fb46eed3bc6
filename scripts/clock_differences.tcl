source flow/common.tcl
source scripts/clock_sinks.tcl

# DATABASE AND PARASITICS
foreach name {FLOW_DATABASE FLOW_SPEF DIFFERENCE_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 130 "clock-differences: $name is not set"
  }
}
foreach file [list $::env(FLOW_DATABASE) $::env(FLOW_SPEF)] {
  if {![file readable $file]} {
    utl::error FLW 131 "clock-differences: $file can't be read"
  }
}
read_db $::env(FLOW_DATABASE)
set ::clock_tree_built 1
check_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# CLOCK ARRIVALS AT THE REGISTERS
read_sink_arrivals

# PATH GROUPS
# Each endpoint gives its worst setup path and its worst hold path. Ends on a scan input or SE pin, which carry no data
# in func mode, and ends at a port or from one, which have no register there, are left out and counted once.
set path_limit 1000000
set rows {}
foreach {launch capture} {clk_div2 clk_core clk_core clk_div2 clk_core clk_div4 clk_div4 clk_core} {
  set pairs {}
  set left_out 0
  foreach check {max min} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
      -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
      utl::error FLW 132 "clock-differences: $launch to $capture has $path_limit endpoints or more"
    }
    set paths($check) 0
    set slack($check) none
    foreach end $ends {
      set start [get_property $end startpoint]
      if {![$end is_check] || [get_property $start is_port] || [get_property [$end pin] lib_pin_name] in {SI SE}} {
        if {$check eq "max"} {
          incr left_out
        }
        continue
      }
      set instance [get_full_name [$start instance]]
      if {![dict exists $sink_pin $instance $launch]} {
        utl::error FLW 133 "clock-differences: $launch has no arrival at the clock pin of $instance"
      }
      set launch_pin [dict get $sink_pin $instance $launch]
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
      if {![dict exists $sink_arrival $capture_pin $capture]} {
        utl::error FLW 134 "clock-differences: $capture has no arrival at $capture_pin"
      }
      dict set pairs [list $launch_pin $capture_pin] 1
      incr paths($check)
      set path_slack [sta::time_sta_ui [$end slack]]
      if {$slack($check) eq "none" || $path_slack < $slack($check)} {
        set slack($check) $path_slack
      }
    }
  }

  # Late arrivals on both sides, and the difference is the capture's less the launch's.
  set launch_arrivals {}
  set capture_arrivals {}
  set differences {}
  set worst {0.0 {} {}}
  foreach pair [dict keys $pairs] {
    lassign $pair launch_pin capture_pin
    set launch_arrival [arrival $launch_pin $launch max]
    set capture_arrival [arrival $capture_pin $capture max]
    set difference [expr {$capture_arrival - $launch_arrival}]
    lappend launch_arrivals $launch_arrival
    lappend capture_arrivals $capture_arrival
    lappend differences $difference
    if {[llength $differences] == 1 || abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference $launch_pin $capture_pin]
    }
  }
  if {![llength $differences]} {
    lappend rows [list $launch $capture $paths(max) $paths(min) 0 $left_out {*}[lrepeat 9 none] none none]
    utl::warn FLW 135 "clock-differences: $launch to $capture has no register path"
    continue
  }
  set figures {}
  foreach value [list [tcl::mathfunc::min {*}$launch_arrivals] [tcl::mathfunc::max {*}$launch_arrivals] \
                      [tcl::mathfunc::min {*}$capture_arrivals] [tcl::mathfunc::max {*}$capture_arrivals] \
                      [lindex $worst 0] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
                      $slack(max) $slack(min)] {
    lappend figures [format %.1f $value]
  }
  lappend rows [list $launch $capture $paths(max) $paths(min) [dict size $pairs] $left_out {*}$figures \
    [lindex $worst 1] [lindex $worst 2]]
  utl::info FLW 136 [format "%s %s to %s: %d setup and %d hold paths, %d register pairs, difference %s to %s ps" \
    $corner $launch $capture $paths(max) $paths(min) [dict size $pairs] [lindex $figures 5] [lindex $figures 6]]
}

# LISTING OF THE CORNER
file mkdir [file dirname $::env(DIFFERENCE_OUTPUT)]
set listing [open $::env(DIFFERENCE_OUTPUT) w]
puts $listing "# scripts/clock_differences.tcl\tcorner $corner\tdatabase $::env(FLOW_DATABASE)\tparasitics $::env(FLOW_SPEF)"
puts $listing [join {launch capture setup_paths hold_paths pairs left_out launch_min launch_max capture_min capture_max
  difference_worst difference_min difference_max setup_slack hold_slack worst_launch_pin worst_capture_pin} \t]
foreach row $rows {
  puts $listing [join $row \t]
}
close $listing
utl::info FLW 137 "clock-differences: [llength $rows] path groups written to $::env(DIFFERENCE_OUTPUT)"
