source flow/common.tcl
read_db $flow_build/scan_stitch.odb
source $platform_dir/setRC.tcl
check_constraints func
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# PORT BUFFERS
# Every switching port gets a buffer beside its pin. buffer_ports leaves out the inputs under case analysis, so the
# two test controls take theirs from insert_buffer.
set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name {scan_mode scan_enable} {
  set pin_box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $port_buffer -net [get_nets $name] -buffer_name ${name}_buffer \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
}

# ELECTRICAL REPAIR
# Each tie cell serves one pin, and slew, capacitance and fanout are repaired with the placement's wires.
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
estimate_parasitics -placement
repair_design -verbose

# LEGALIZATION
detailed_placement

# TIMING REPAIR
# Setup is repaired on the legal placement, over the worst 5% of the failing endpoints, which holds the stage to
# about 20 minutes. Hold waits for the clock trees.
estimate_parasitics -placement
repair_setup -repair_tns 5
detailed_placement

# A second pass from the worst endpoint, on the legal positions, gains about 60 ps of WNS and most of the TNS
# left by the first in 3 to 4 minutes.
estimate_parasitics -placement
repair_setup -repair_tns 0 -max_passes 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_endpoints func
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_build/detail_place.odb
