# SETTINGS FROM MAKE
set corner $::env(VIEWS_CORNER)
set model_file $::env(VIEWS_MODEL)
set figures_file $::env(VIEWS_FIGURES)
set boundary_file $::env(VIEWS_BOUNDARY)
set tolerance $::env(VIEWS_TOLERANCE_PS)
set work $::env(VIEWS_WORK)

foreach file [list $model_file $figures_file $boundary_file] {
  if {![file readable $file]} {
    puts "$corner: $file can't be read: FAIL"
    exit 1
  }
}

# BLOCK FIGURES
set ports {}
set block {}
set channel [open $figures_file]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    corner {
      if {[lindex $fields 1] ne $corner} {
        puts "$corner: $figures_file holds corner [lindex $fields 1]: FAIL"
        exit 1
      }
    }
    port {
      lappend ports [lrange $fields 1 2]
    }
    figure {
      lassign $fields - port check transition value
      dict set block [list $port $check $transition] $value
    }
    default {
      puts "$corner: unread line in $figures_file ($line): FAIL"
      exit 1
    }
  }
}
close $channel
if {![llength $ports] || ![dict size $block]} {
  puts "$corner: $figures_file holds no ports or no figures: FAIL"
  exit 1
}

# WRAPPER
# One instance of the model, each signal port wired straight to a wrapper port of the same name. The supply pins
# stay open.
set buses {}
foreach entry $ports {
  lassign $entry name direction
  if {$direction ni {input output}} continue
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set wrapper_file $work/wrapper_$corner.v
set wrapper [open $wrapper_file w]
puts $wrapper "module helston_smt_wrapper ([join [dict keys $buses] {, }]);"
set connections {}
dict for {base indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $wrapper "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
puts $wrapper "  helston_smt u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# MODEL
read_liberty $model_file
read_verilog $wrapper_file
link_design helston_smt_wrapper

# The block's figures were taken with the boundary's output load, so the model's outputs get the same.
set boundary [read [open $boundary_file]]
if {![regexp -line {^set_load\s+([0-9.]+)\s+\[all_outputs\]$} $boundary -> load]} {
  puts "$corner: no output load in $boundary_file: FAIL"
  exit 1
}

# The clock is propagated, as at a top after its tree is built. With an ideal clock, OpenSTA takes the model's
# clock tree latency off every clock-to-output arc.
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set inputs [get_ports {in_valid[*] in_data[*] out_credit}]
set outputs [get_ports {in_ready[*] in_phase out_valid out_data[*] out_keep[*] out_carried[*] out_late out_frame_end
  out_phase}]
set_input_delay 0.0 -clock clk_core $inputs
set_output_delay 0.0 -clock clk_core $outputs
set_load $load $outputs

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set model {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 10 \
                   -endpoint_path_count 1] {
      if {![$end is_check]} continue
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        dict set model [list $name setup $transition] [ps [expr {$delay - $latency + [$end margin]}]]
      } else {
        dict set model [list $name hold $transition] [ps [expr {$latency - $delay + [$end margin]}]]
      }
    }
  }
}
foreach transition {rise fall} {
  foreach end [find_timing_paths -${transition}_to $outputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    dict set model [list [get_full_name [$end pin]] late_output $transition] [ps [$end data_arrival_time]]
  }
}

# COMPARISON
# The model gives one clock-to-output figure, the late one, and a top that reads it for hold too sees the block's
# early figure as that much later. The early figures are printed beside it and not held to the tolerance.
set compared 0
set failures 0
set worst 0.0
set worst_label none
proc label {key} {
  lassign $key port check transition
  return "$port [string map {_ { }} $check] $transition"
}
foreach key [lsort -dictionary [dict keys $block]] {
  lassign $key port check transition
  set block_value [dict get $block $key]
  if {$check eq "early_output"} {
    set late_key [list $port late_output $transition]
    if {[dict exists $model $late_key]} {
      set early [expr {[dict get $model $late_key] - $block_value}]
      puts [format "%s %s block %.3f model %.3f later by %.3f ps, not checked" $corner [label $key] $block_value \
        [dict get $model $late_key] $early]
    }
    continue
  }
  incr compared
  if {![dict exists $model $key]} {
    incr failures
    puts "$corner [label $key] block $block_value model none FAIL"
    continue
  }
  set model_value [dict get $model $key]
  set difference [expr {$model_value - $block_value}]
  set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_label [label $key]
  }
  puts [format "%s %s block %.3f model %.3f difference %+.3f ps %s" $corner [label $key] $block_value $model_value \
    $difference $verdict]
}

# Every compared port must have figures on the block's side too, or the search above missed it.
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  set checks [expr {[lsearch -exact $inputs $port] >= 0 ? {setup hold} : {late_output}}]
  foreach check $checks {
    foreach transition {rise fall} {
      if {![dict exists $block [list $name $check $transition]]} {
        incr failures
        puts "$corner [label [list $name $check $transition]] block none FAIL"
      }
    }
  }
}

set summary [format "%s: %d figures compared, worst difference %+.3f ps (%s), tolerance %.1f ps" $corner $compared \
  $worst $worst_label $tolerance]
if {$failures} {
  puts "$summary, $failures failed: FAIL"
  exit 1
}
puts "$summary: PASS"
