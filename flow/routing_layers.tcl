# ROUTING LAYERS
# Clock nets above the leaves, the trunk among them, take M6 and M7 as at clock tree synthesis. Every horizontal
# wire that crosses the bank row's columns runs in the bands north and south of the register files or on M6, and
# beside the westernmost bank those bands need nearly every track. M4 and M6 carry no standard-cell pins and are
# not derated. M2 keeps a third for pin access under the rails: at a fifth, run K's first detailed routing
# iteration left 48,468 of its 75,798 markers on M2, where the global routes used 63%. The vertical layers are
# far from full and keep more room for detailed routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15
