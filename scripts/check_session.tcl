# SETTINGS FROM MAKE
proc check_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $default
}

set check_database [check_setting CHECK_DATABASE]
set check_corner [check_setting CHECK_CORNER]
set check_mode [check_setting CHECK_MODE]
set check_sdc [check_setting CHECK_SDC constraints/$check_mode.sdc]
set check_spef [check_setting CHECK_SPEF none]
set_thread_count [check_setting CHECK_THREADS 2]

if {$check_corner ni {SS TT FF}} {
  puts "FAIL: corner $check_corner is none of SS, TT and FF"
  exit 1
}
foreach file [list $check_database $check_sdc] {
  if {![file readable $file]} {
    puts "FAIL: $file can't be read"
    exit 1
  }
}

# LIBERTY OF THE CORNER
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $check_corner
source flow/libraries.tcl

# DATABASE AND CONSTRAINTS
read_db $check_database
read_sdc $check_sdc

# OpenSTA passes no rising edge through an ICG whose test enable is held high, so in shift the tree below every gate
# would read as data. The test enables are freed here, as in the flow's own mode check.
if {$check_mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}

# The SDC leaves the clocks ideal, as a placed database needs. Before the tree is built the propagated figures are
# those of the unbuffered clock nets.
set_propagated_clock [all_clocks]

# PARASITICS
if {$check_spef ne "none"} {
  read_spef $check_spef
  set parasitics "SPEF $check_spef"
} else {
  # Clock wires are estimated on the layers that the flow gave the tree, where the database names them.
  source $platform_dir/setRC.tcl
  set block [ord::get_db_block]
  set parasitics "placement estimate"
  if {[$block getMinLayerForClock] > 0} {
    set clock_layers {}
    for {set level [$block getMinLayerForClock]} {$level <= [$block getMaxLayerForClock]} {incr level} {
      lappend clock_layers [[[ord::get_db_tech] findRoutingLayer $level] getName]
    }
    set_wire_rc -clock -layers $clock_layers
    append parasitics ", clock wires on $clock_layers"
  }
  estimate_parasitics -placement
}

puts "database $check_database"
puts "corner $check_corner, mode $check_mode, constraints $check_sdc, parasitics $parasitics"
