# Global placement, timing and routability driven
source flow/settings.tcl
load_checkpoint 2_5_pdn.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_placement_padding -global -left 1 -right 1

global_placement -timing_driven -routability_driven -density $place_density

# new cells join the supply nets
global_connect

save_checkpoint 3_1_global_place
