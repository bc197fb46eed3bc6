# CORNER
# One corner a session: with two corners loaded, a divided clock would take the slow corner's latency up to its
# gate at the fast one too.
set corner $::env(FLOW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
source flow/libraries.tcl

read_db $::env(FLOW_DATABASE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted ones once the design is routed, else the global routes, else the placement.
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# CLOCK ARRIVALS
# Insertion delay and spread of each clock at its register clock pins, and of clk_core with the divided clocks.
set limits {clk_core 350.0 clk_div2 420.0 clk_div4 420.0}
set failures {}
set joint {}
foreach clock [dict keys $limits] {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set joint [concat $joint $earliest $latest]
  utl::info FLW 110 [format "%s %s: %d pins, insertion %.1f to %.1f ps, spread %.1f ps" $corner $clock \
    [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
  if {$latest > [dict get $limits $clock]} {
    lappend failures [format "%s insertion %.1f ps" $clock $latest]
  }
  if {$latest - $earliest > 80.0} {
    lappend failures [format "%s spread %.1f ps" $clock [expr {$latest - $earliest}]]
  }
}
set spread [expr {[tcl::mathfunc::max {*}$joint] - [tcl::mathfunc::min {*}$joint]}]
utl::info FLW 111 [format "%s clk_core with the divided clocks: spread %.1f ps" $corner $spread]
if {$spread > 80.0} {
  lappend failures [format "spread of clk_core with the divided clocks %.1f ps" $spread]
}

# SLACK
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {[llength $failures]} {
  utl::error FLW 112 "$corner: [join $failures {; }]"
}
