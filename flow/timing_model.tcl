set corner $::env(VIEWS_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(VIEWS_THREADS)
source flow/libraries.tcl

read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# DIVIDED CLOCKS
# A model's arcs can name only its own ports, and write_timing_model leaves out every arc whose clock is created on
# an inner pin, which here is all of ingress and egress. The divided clocks are deleted, so that clk_core reaches
# their registers through the gates and every port arc is related to clk_core.
delete_generated_clock [get_clocks {clk_div2 clk_div4}]

write_timing_model -library_name helston_smt_$corner -cell_name helston_smt $::env(VIEWS_MODEL).new
file rename -force $::env(VIEWS_MODEL).new $::env(VIEWS_MODEL)
