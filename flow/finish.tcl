source flow/common.tcl
set final_from eco_swap
if {[info exists ::env(FINAL_FROM)]} {
  set final_from $::env(FINAL_FROM)
}
read_db $flow_build/$final_from.odb
set block [ord::get_db_block]

# FILL
# Filler cells only: the decap cells carry M1 shapes, which would meet the routed wires.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# FINAL VIEWS
# The netlist leaves out the cells that have no function: fillers and taps.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells $physical_only $flow_build/final.v
