set database $::env(CHECK_DATABASE)
if {![file readable $database]} {
  puts "check-gate-copies: FAIL, $database can't be read"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# ORIGINAL GATES
# The clock and reset unit holds ten gates. The database escapes the brackets of a name.
set originals {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend originals "u_clock_reset.gen_div2_gate\\\[$lane\\\].u_gate.u_icg"
}
lappend originals u_clock_reset.u_div4_egress_gate.u_icg u_clock_reset.u_div4_late_gate.u_icg

set findings 0
proc finding {text} {
  global findings
  incr findings
  puts "check-gate-copies: $text"
}

# UPSTREAM TRACE
# A pin's signal is the net reached upstream through buffers and inverters, with the count of inversions on the
# way. Repair and the tree builder put buffers on the gate enables and clocks, so the nets at the pins differ.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set inversions 0
  for {set step 0} {$step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port [$bterm getName]" $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return [list "net [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      incr inversions
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list "undriven input of [$inst getName]" $inversions]
    }
    set net [$input getNet]
  }
  return [list "no end within 100 repeaters" $inversions]
}

proc describe {signal} {
  if {$signal eq {}} {
    return "no net"
  }
  lassign $signal source inversions
  return "$source ([expr {$inversions == 1 ? "1 inversion" : "$inversions inversions"}])"
}

# GATES AND COPIES
# A copy is named after its original with the region that it serves.
set found [dict create]
set copies_of [dict create]
set other {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {$name in $originals} {
    dict set found $name $inst
  } elseif {[regexp {^(.*)_(south|north)_[0-7]$} $name -> base] && $base in $originals} {
    dict lappend copies_of $base $inst
  } else {
    lappend other $name
  }
}
foreach name $other {
  finding "FAIL, clock gate $name is neither one of the ten gates nor a copy of one"
}

set original_count 0
set copy_count 0
foreach name $originals {
  set copies {}
  if {[dict exists $copies_of $name]} {
    set copies [dict get $copies_of $name]
  }
  incr copy_count [llength $copies]
  if {![dict exists $found $name]} {
    finding "FAIL, original gate $name is missing, with [llength $copies] copies"
    continue
  }
  set original [dict get $found $name]
  incr original_count

  # Enables of the copies against the original's
  foreach pin {ENA SE} {
    set expected [signal_of [$original findITerm $pin]]
    if {$expected eq {}} {
      finding "FAIL, $pin of $name is not connected"
      continue
    }
    foreach copy $copies {
      set seen [signal_of [$copy findITerm $pin]]
      if {$seen eq {}} {
        finding "FAIL, $pin of [$copy getName] is not connected"
      } elseif {$seen ne $expected} {
        finding "FAIL, $pin of [$copy getName] comes from [describe $seen], its original's from [describe $expected]"
      }
    }
  }

  # Clock of every gate from clk_core's tree, in its own sense
  foreach gate [concat [list $original] $copies] {
    set clock [signal_of [$gate findITerm CLK]]
    lassign $clock source inversions
    if {$source ne "port clk_core"} {
      finding "FAIL, CLK of [$gate getName] is not traced to clk_core: [describe $clock]"
    } elseif {$inversions % 2} {
      finding "FAIL, CLK of [$gate getName] is inverted: [describe $clock]"
    }
  }
}

# VERDICT
set verdict [expr {$findings ? "FAIL" : "pass"}]
set counted [expr {$findings == 1 ? "1 finding" : "$findings findings"}]
puts "gate copies: $original_count of [llength $originals] original gates, $copy_count copies, $counted, $verdict ($database)"
if {$findings} {
  exit 1
}
