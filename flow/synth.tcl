# MERGE NODES
# ABC maps the flat design as one network and recovers area on every cone that is shallower than its deepest
# one. That left each merge node's key compare as a 13-bit ripple, -367 ps at SS before placement, against
# +299 ps with the node mapped on its own. The nodes keep their hierarchy through mapping and are flattened
# after it, so every name stays as in the flat netlist.
set rtlil_file [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
set merge_nodes [regexp -all -inline -line {^module \\(merge_node\$\S+)$} [read $rtlil_file]]
close $rtlil_file
set ::env(SYNTH_KEEP_MODULES) [lmap {line name} $merge_nodes { set name }]
if {[llength $::env(SYNTH_KEEP_MODULES)] != 7} {
  error "expected 7 merge nodes in the canonical design, found [llength $::env(SYNTH_KEEP_MODULES)]"
}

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
