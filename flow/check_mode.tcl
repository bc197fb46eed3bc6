source flow/common.tcl
read_db $::env(FLOW_DATABASE)
check_constraints $::env(FLOW_MODE)
