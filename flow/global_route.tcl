# Global route, then repair on its parasitics with the routes kept up to date
source flow/settings.tcl
set ::clock_tree_built 1
load_checkpoint 4_1_cts.odb [expr {[info exists repair_corners] ? $repair_corners : {slow fast}}]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
set_placement_padding -global -left 1 -right 1

# Test pin trees. Case analysis holds scan_en and test_mode in both modes, so buffer_ports and
# repair_design leave their loads (5,136 SE pins in the slice) on the port. Each gets a port
# buffer and a tree clustered by the loads' placement, then repair_design runs with the case
# lifted; the pins are held at 0 again afterwards, as the SDC's functional mode has them.
# A tree that repair_design built alone on these nets lost up to 370 ps in its routed wires.
source flow/scan_enable_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [list $scan_en_port test_mode] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  unset_case_analysis [get_ports $port]
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name input_$port \
    -net_name ${port}_buffered -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  build_scan_enable_tree [[[$buffer getFirstOutput] getNet] getName] ${port}_tree
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
foreach port [list $scan_en_port test_mode] { set_case_analysis 0 [get_ports $port] }

# The route is kept even with overflow, so that the congestion report can be read; the count of
# overflowed gcells goes to the stage's summary and detailed routing refuses to start on any.
source flow/grt_overflow.tcl
pin_access
file delete -force $build/reports/congestion.rpt $build/reports/congestion_repair_design.rpt \
  $build/reports/congestion_repair_timing.rpt
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair, each step followed by legal placement and an incremental route. Slew is repaired with a
# margin, since routed wires came out longer: the slice's first routed trial left scan enable pins
# of the segment stamps at 321 to 337 ps against the 320 ps limit.
global_route -start_incremental
repair_design -slew_margin $slew_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold into the slices keeps an extra margin here too, since global routes see those paths better
# than extraction does (see clock_slice_hold_margin_routed).
set slice_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==amq_slice" *] -filter "name==clk"]
if {[llength $slice_clock_pins]} {
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $clock_slice_hold_margin_routed}] $slice_clock_pins
}
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_delay_cells]
if {[llength $slice_clock_pins]} { set_clock_uncertainty -hold $clock_hold_uncertainty $slice_clock_pins }
detailed_placement
set last_route_start [clock seconds]
tee -variable last_route_messages {
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt
}

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# new cells join the supply nets
global_connect

# overflow left by the last incremental route
set overflowed [route_overflow $last_route_messages $build/reports/congestion_repair_timing.rpt $last_route_start]
set summary [open $build/reports/grt_summary.txt w]
puts $summary "overflowed_gcells $overflowed"
close $summary
puts "global route: $overflowed overflowed gcells"

write_guides $build/5_1_grt.guide
save_checkpoint 5_1_grt
