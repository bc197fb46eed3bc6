# The first clock gate copy by name takes its enable from a gate of the other divided clock.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set copies {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {_(south|north)_[0-7]$} [$inst getName]]} {
    lappend copies [$inst getName]
  }
}
if {![llength $copies]} {
  error "no clock gate copy in $::env(CASE_INPUT)"
}
set copy [$block findInst [lindex [lsort $copies] 0]]

if {[string match *gen_div2_gate* [$copy getName]]} {
  set other [$block findInst u_clock_reset.u_div4_late_gate.u_icg]
} else {
  set other [$block findInst {u_clock_reset.gen_div2_gate\[0\].u_gate.u_icg}]
}
if {$other eq "NULL"} {
  error "no gate of the other divided clock"
}
set enable [[$other findITerm ENA] getNet]
[$copy findITerm ENA] disconnect
[$copy findITerm ENA] connect $enable
puts "ENA of [$copy getName] moved to [$enable getName]"
write_db $::env(CASE_OUTPUT)
