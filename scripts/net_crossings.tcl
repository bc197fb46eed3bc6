# NET CROSSINGS
# For each vertical line, the number of signal nets with pins on both sides of it, and the largest groups of
# those nets by the name of the driving register's unit.
source flow/common.tcl
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [expr {[info exists ::env(CROSSING_LINES)] ? $::env(CROSSING_LINES) : {20 80 140 176 188 212 260 320 380}}]

proc unit_name {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return port
  }
  set name [string map {\\ {}} [[$driver getInst] getName]]
  if {[regexp {^(gen_lane\[\d\]\.u_[a-z]+|u_merge_tree\.gen_[a-z]+\[\d\]|gen_bank\[\d\]|u_[a-z_]+)} $name unit]} {
    return $unit
  }
  return other
}

set counts [dict create]
set groups [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
    }
  }
  if {[llength $xs] < 2} continue
  set low [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}]
  set high [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}]
  foreach line $lines {
    if {$low < $line && $high > $line} {
      dict incr counts $line
      dict incr groups "$line [unit_name $net]"
    }
  }
}

foreach line $lines {
  set total [expr {[dict exists $counts $line] ? [dict get $counts $line] : 0}]
  set largest {}
  dict for {key count} $groups {
    lassign $key group_line unit
    if {$group_line == $line} {
      lappend largest [list $unit $count]
    }
  }
  set largest [lrange [lsort -integer -decreasing -index 1 $largest] 0 5]
  puts [format "x = %4s um: %5d nets; %s" $line $total [join [lmap entry $largest { join $entry " " }] ", "]]
}
