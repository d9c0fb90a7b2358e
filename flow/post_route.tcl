# Repair on extracted parasitics after detailed routing. The level is then routed again in full on
# the guides that the detailed route followed (new guides for the nets that the repair changed); a
# timing ECO round routes again only the nets whose pins changed or moved. START and RESULT name
# other databases for an ECO round.
source flow/settings.tcl
set ::clock_tree_built 1
set corners {slow fast typical}
set start [expr {[info exists ::env(START)] ? $::env(START) : "5_2_route.odb"}]
set result [expr {[info exists ::env(RESULT)] ? $::env(RESULT) : "5_3_post_route"}]
# The constraints are read once the parasitics are: the port budgets count from the register whose
# clock arrives nearest the mean (at_mean_arrival), and chosen before the wires were read, the
# top's reference register had its early arrival 22.8 ps later than sign-off's at FF, so that the
# repair here saw hold at the top's inputs met (+4.7 ps) where sign-off read -18.1 ps.
read_kit $corners
read_db $build/$start
source $platform/setRC.tcl
if {[info exists power_layer_rc]} {
  foreach {layer resistance} $power_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1.47030E-01
  }
}
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Fill goes before repair, decaps too: left under the kept wires, they are read as obstructions.
remove_fillers
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

set block [ord::get_db_block]

# the guides that the detailed route followed, for the nets that keep their wires
set routed_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set routed_guides [$net getName] $guides
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
set_placement_padding -global -left 1 -right 1

# Repair sees the nets it changes on estimated wires, and the slice's routed results came out up to
# 22 ps worse than it estimated, where the new wires crossed the congested channel.
set post_route_setup_margin 25
set post_route_hold_margin 5

# Nets that the repair creates or changes are estimated from placement; every other net keeps its
# extracted parasitics, one extraction read at each corner.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/${result}_before.spef
  write_spef $spef
}
foreach corner $corners { read_spef -corner $corner $spef }
read_sdc constraints/$level.sdc
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Clock nets whose sinks come near the clock pin slew limit of the typical corner, read at the
# slowest corner loaded, are routed again. In the slice, gated leaf
# nets of the segment stamps 10 um across took up to 100 um of M4 and M5 around a congested
# patch, and their flops saw 79 ps at the typical corner.
set clock_slew_reroute [expr {$clock_slew_limit(typical) - 5}]
set slow_clock_nets [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  if {[get_property $pin slew_max] <= $clock_slew_reroute} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set slow_clock_nets [$net getName] $net
}
puts "clock nets over [format %.0f $clock_slew_reroute] ps to route again: [dict size $slow_clock_nets]"

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
# the kit's threshold-voltage flavours of a cell share its layout
proc vt_base {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set connections [dict create]
set wired [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
}

# On a database read back, threshold-voltage swaps reached the global router's database callback
# with nothing routed and crashed in GlobalRouter::addDirtyNet (the top, and the slice's ECO); a
# global route first gives it routes to mark.
global_route -congestion_iterations 30 -allow_congestion

# A level's own steps (the script named by post_route_script in its settings, not in an ECO round)
# may define these; as defined here they change nothing. The clock hook may resize the drivers of
# the slow clock nets found above; it runs after the cells and nets were recorded, so that resized
# cells move and their nets are routed again. The hold hooks run around the hold repair.
proc post_route_clock_hook {slow_clock_nets} {}
proc post_route_hold_begin {} {}
proc post_route_hold_end {} {}
if {[info exists post_route_script] && ![info exists eco_round]} {
  source $post_route_script
  post_route_clock_hook $slow_clock_nets
}

# The top's register groups behind delay chains, balanced again on the extracted parasitics
# (flow/clock_rebalance.tcl). Not in an ECO round, which may only resize clock buffers.
if {[info exists clock_rebalance_window] && ![info exists eco_round]} {
  source flow/clock_rebalance.tcl
  set rebalanced [rebalance_leaves]
  set slow_clock_nets [dict filter $slow_clock_nets script {name net} { expr {[$block findNet $name] ne "NULL"} }]
  if {[llength $rebalanced]} {
    estimate_parasitics -placement
    set kept_spef $build/${result}_rebalanced.spef
    puts "clock rebalance: [spef_without $spef $kept_spef $rebalanced] changed nets keep their estimate"
    foreach corner $corners { read_spef -corner $corner $kept_spef }
  }
}

set test_ports {}
foreach port [list $scan_en_port test_mode] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} continue
  unset_case_analysis [get_ports $port]
  lappend test_ports $port
}
if {![info exists eco_round]} { repair_design -slew_margin 0 }
foreach port $test_ports { set_case_analysis 0 [get_ports $port] }

unset_dont_use [get_lib_cells $hold_delay_cells]
# Buffer removal estimates the merged net from global routes, which a database read back lacks,
# and crashed in GlobalRouter::getPinGridPositions.
repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100 -skip_buffer_removal \
  {*}[expr {[info exists eco_moves] ? $eco_moves : {}}]
# An ECO round keeps only true threshold-voltage swaps: the speed swap also turned hold delay cells
# (HB4xp67, which has no SLVT flavour) into BUFx4 SLVT buffers, whose pins differ, and the top's
# detailed route of those four nets diverged. Those cells go back to their masters.
if {[info exists eco_round]} {
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set was [dict get $masters $name]
    if {$was eq [[$inst getMaster] getName] || [vt_base $was] eq [vt_base [[$inst getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $was]
    incr reverted
  }
  puts "ECO swaps that changed a footprint, reverted: $reverted"
}

if {![info exists eco_round]} {
  post_route_hold_begin
  repair_timing -hold -hold_margin $post_route_hold_margin -setup_margin 0 -max_buffer_percent 10
  post_route_hold_end
}
set_dont_use [get_lib_cells $hold_delay_cells]

# A net still over the slew limit after repair gets a buffer beside its driver. Repair sizes a net
# by its estimated wire, and routed again such a net took the same detour: in the slice's
# congested channel 35 fF of wire joined pins 15 um apart, and the load of an AND4x1 saw 556 ps.
if {![info exists signal_slew_reroute]} { set signal_slew_reroute 300 }
set detoured_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $signal_slew_reroute} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  dict set detoured_nets [$net getName] $net
}
if {[info exists eco_round]} { set detoured_nets [dict create] }
set detour_buffer BUFx6f_ASAP7_75t_R
set detours 0
dict for {name net} $detoured_nets {
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$driver eq ""} continue
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net $name -buffer_cell $detour_buffer -buffer_name detour_buffer_$detours \
    -net_name detour_net_$detours -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr detours
}
puts "signal nets over $signal_slew_reroute ps after repair, buffered at their driver: [dict size $detoured_nets]"

# The repairs may share a scan-out path with functional loads; see flow/scan_out_paths.tcl.
source flow/scan_out_paths.tcl
puts "scan-out path buffers twinned for their functional loads: [keep_scan_out_paths]"

# Only new and resized cells move. An ECO round's threshold-voltage swaps keep their footprints
# and stay where they are: legalization had moved four of the top's, clearing their nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName] && ![info exists eco_round]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets to route again: those on a new, resized or moved cell, and those whose pins changed.
# Removing a buffer hands its loads to the net before it, and swapping pins exchanges two nets
# on a cell that keeps its master and place; both left opens when only the cells were followed.
set changed 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [dict get $places $name] eq [$inst getLocation]} continue
  incr changed
  if {[info exists eco_round] && [dict exists $masters $name] && [dict get $places $name] eq [$inst getLocation] \
      && [vt_base [dict get $masters $name]] eq [vt_base [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set dirty [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
# Nets whose wires the repair cleared: on the top, the threshold-voltage swaps of an ECO round,
# which keep every pin, left the nets of the swapped cells without wires (38 open in sign-off).
foreach net [$block getNets] {
  if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} { dict set dirty [$net getName] $net }
}
if {![info exists eco_round]} { set dirty [dict merge $dirty $slow_clock_nets] }
set removed 0
foreach name [dict keys $masters] { if {[$block findInst $name] eq "NULL"} { incr removed } }
puts "cells added, resized or moved: $changed; removed: $removed; nets to route again: [dict size $dirty]"
if {[dict size $dirty] <= 20} { puts "nets to route again: [lsort [dict keys $dirty]]" }
# Extraction in this session reordered every wire and dropped the detailed route's min-area
# patches, which only a detailed route puts back; with the parasitics read from a file the wires
# stand as they were routed.
if {![dict size $dirty] && !$removed && [info exists ::env(SPEF)]} {
  puts "no net to route again: the detailed route stands"
  save_checkpoint $result
  exit
}

# Guides for the changed nets. The global router has no routes of a database read back, and an
# incremental route on guides read from a file stopped on a diagonal segment (GRT-0265), so the
# whole level is routed globally again and every net that keeps its wires gets back the guides
# that its wires follow. With new guides on every net the detailed route diverged.

# Clock nets are routed as signal nets and marked as clock nets again afterwards. The level's
# clock nets are held to M4 and up, and with clock nets cleared, or on a database whose repair had
# routed some clock nets as signal nets, the detailed route diverged in its first pass (548,830
# to 1,192,144 violations, once a crash); with every clock net a signal net for the route, it
# converged. With post_route_clock_layers set, the global route still sees them as clock nets, so
# that the clock nets above the leaves keep the clock layers, and they become signal nets for the
# detailed route only.
set clock_nets [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]
set clock_layers [expr {[info exists post_route_clock_layers] && $post_route_clock_layers && ![info exists eco_round]}]
if {!$clock_layers} { foreach net $clock_nets { $net setSigType SIGNAL } }

set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $dirty [$net getName]]} continue
  dict set kept [$net getName] [dict get $routed_guides [$net getName]]
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion_post_route.rpt
if {$clock_layers} { foreach net $clock_nets { $net setSigType SIGNAL } }
dict for {name guides} $kept {
  set net [$block findNet $name]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
global_connect
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# Every net is routed again, on the guides that its wires followed; an ECO round routes only the
# nets it changed. Around the kept wires, the top's detailed route (1,160 nets cleared) stopped on
# a scan enable pin left without an access point (DRT-1231), on a net that the repair had not
# touched, and the slice's (40 nets cleared, after a global route ahead of the repair) diverged
# in its first pass (546,658 violations); with every net routed again the top converged, 8,448
# violations to 0 in 36 minutes.
if {![info exists eco_round]} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "every net routed again"
}
save_checkpoint ${result}_unrouted
detailed_route -output_drc $build/reports/post_route_drc.rpt -droute_end_iter 64 -verbose 1

foreach net $clock_nets { $net setSigType CLOCK }

set markers 0
set drc [open $build/reports/post_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match violation* [string trim $line]]} { incr markers }
}
close $drc
puts "router violations: $markers"
if {$markers} {
  save_checkpoint ${result}_unclean
  error "detailed route after repair left $markers violations"
}

save_checkpoint $result
