# Port buffers, electrical repair and legal placement
source flow/settings.tcl
load_checkpoint 3_2_scan.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# new cells join the supply nets
global_connect

save_checkpoint 3_3_repair_design
