set corner $::env(VIEWS_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(VIEWS_THREADS)
source flow/libraries.tcl

read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEWS_OUTPUT).new
file rename -force $::env(VIEWS_OUTPUT).new $::env(VIEWS_OUTPUT)
