# SETTINGS FROM MAKE
set corner $::env(VIEWS_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(VIEWS_THREADS)
source flow/libraries.tcl

# BLOCK
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The timing model is written without derates, so the block is timed here without them too.
unset_timing_derate

# PORT DELAYS
# Zero on the clock of the registers behind each port. An input delay on a divided clock starts at that clock's
# latency up to its gate, so each input figure below counts from the port's own arrival.
set ingress_inputs [get_ports {in_valid[*] in_data[*]}]
set credit_input [get_ports out_credit]
set ingress_outputs [get_ports {in_ready[*] in_phase}]
set egress_outputs [get_ports {out_valid out_data[*] out_keep[*] out_carried[*] out_late out_frame_end out_phase}]
set_input_delay 0.0 -clock clk_div2 $ingress_inputs
set_input_delay 0.0 -clock clk_div4 $credit_input
set_output_delay 0.0 -clock clk_div2 $ingress_outputs
set_output_delay 0.0 -clock clk_div4 $egress_outputs

set figures [open $::env(VIEWS_FIGURES).new w]
puts $figures "corner\t$corner"
foreach port [get_ports *] {
  puts $figures "port\t[get_full_name $port]\t[get_property $port direction]"
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# SETUP AND HOLD AT THE INPUTS
# As the timing model counts them: the worst over the port's registers of the data delay from the port less the
# capture clock's latency, plus the register's setup or hold time.
foreach port [concat $ingress_inputs $credit_input] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set worst [dict create]
    foreach end [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 1000 \
                   -endpoint_path_count 1] {
      if {![$end is_check]} continue
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set check setup
        set value [expr {$delay - $latency + [$end margin]}]
      } else {
        set check hold
        set value [expr {$latency - $delay + [$end margin]}]
      }
      if {![dict exists $worst $check] || $value > [dict get $worst $check]} {
        dict set worst $check $value
      }
    }
    dict for {check value} $worst {
      puts $figures "figure\t$name\t$check\t$transition\t[ps $value]"
    }
  }
}

# CLOCK TO OUTPUT
# Late and early arrivals at each output from the launching edge at time 0. A launch on a later edge would put
# the register's clock pin a period or more after 0.
set period [get_property [get_clocks clk_core] period]
foreach transition {rise fall} {
  foreach end [find_timing_paths -${transition}_to [concat $ingress_outputs $egress_outputs] -path_delay min_max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set launch [[[$end path] start_path] arrival]
    if {$launch < 0.0 || $launch * 1e12 >= $period} {
      utl::error FLW 120 "[get_full_name [$end pin]]: launch clock at [ps $launch] ps, not on the edge at 0"
    }
    set check [expr {[$end min_max] eq "max" ? "late_output" : "early_output"}]
    puts $figures "figure\t[get_full_name [$end pin]]\t$check\t$transition\t[ps [$end data_arrival_time]]"
  }
}

close $figures
file rename -force $::env(VIEWS_FIGURES).new $::env(VIEWS_FIGURES)
