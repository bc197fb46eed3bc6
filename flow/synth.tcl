# KEPT MODULES
# ABC maps the flat design as one network and recovers area on every cone that is shallower than its deepest
# one. That left each merge node's key compare as a 13-bit ripple, -367 ps at SS before placement, against
# +299 ps with the node mapped on its own. Mapped flat, the leaf buffers also shared their decodes of the
# sorter's leaf load: run Q's worst path at SS took leaf_load_count from the sorter at the die's centre to one
# AND3 beside leaf 0 at the west end, and from it to leaf 5 at the east end (-169.9 ps). The merge nodes and the
# leaf buffers keep their hierarchy through mapping and are flattened after it, so every register name stays as
# in the flat netlist. The sorter's carried compare, made a module of its own in the canonical design, is kept too.
set rtlil_file [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
set rtlil [read $rtlil_file]
close $rtlil_file
set kept_modules {}
foreach {kind expected} {merge_node 7 leaf_buffer 8 carried_compare 1} {
  set found [lmap {line name} [regexp -all -inline -line "^module \\\\(${kind}(?:\\$\\S+)?)\$" $rtlil] { set name }]
  if {[llength $found] != $expected} {
    error "expected $expected modules $kind in the canonical design, found [llength $found]"
  }
  lappend kept_modules {*}$found
}
set ::env(SYNTH_KEEP_MODULES) $kept_modules

source $::env(SCRIPTS_DIR)/synth.tcl

# FLAT NETLIST
foreach module $::env(SYNTH_KEEP_MODULES) {
  select -module $module
  setattr -mod -unset keep_hierarchy
  select -clear
}
flatten -noscopeinfo
opt_clean
check -assert -mapped
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
