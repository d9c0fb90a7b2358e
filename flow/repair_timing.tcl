# Timing repair at the slow and fast corners, then legal placement again
source flow/settings.tcl
load_checkpoint 3_3_repair_design.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

# The 40 ps setup margin is kept for the 888.9 ps revision.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# new cells join the supply nets
global_connect

save_checkpoint 3_place
