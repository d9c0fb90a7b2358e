# Placement report in the functional mode: slack at both corners with ideal clocks (no tree yet),
# the worst paths by start, end and depth, and the cell mix
source flow/settings.tcl
set ::env(SIGNOFF_MODE) func
load_checkpoint 3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $build/reports/place_summary.txt w]
proc figure {name value} {
  puts $::summary "$name $value"
  puts "$name $value"
}

# slack: setup binds at the slow corner, hold at the fast one
proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }
figure setup_wns_ps [ps [sta::worst_slack_cmd max]]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure hold_wns_ps [ps [sta::worst_slack_cmd min]]
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]

# cells and area
set counts [dict create cells 0 taps 0 flops 0 scan_flops 0 buffers 0 slvt 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
  dict incr counts cells
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match SDFH* $name]} { dict incr counts scan_flops }
  if {[string match DFF* $name] || [string match SDF* $name]} { dict incr counts flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict for {name value} $counts { figure $name $value }
figure slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure core_area_um2 [format %.1f $core_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# worst ten endpoints: start, end, slack and logic depth (cells between the two registers)
puts $summary "\nworst setup paths (slow corner)"
set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap path_end $path_ends {list [$path_end slack] $path_end}]]
foreach entry [lrange $ranked 0 9] {
  set path_end [lindex $entry 1]
  # pins run from the clock source to the end; the data part starts at the launching pin
  set start [[[$path_end path] start_path] pin]
  set pins [lreverse [[$path_end path] pins]]
  set pins [lrange $pins [lsearch -exact $pins $start] end]
  set ends [list [$start instance] [[$path_end pin] instance]]
  set cells {}
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ni $ends && $inst ne "NULL" && $inst ne ""} { lappend cells [get_full_name $inst] }
  }
  puts $summary [format "%8.1f  depth %2d  %s -> %s" [ps [$path_end slack]] [llength [lsort -unique $cells]] \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/place_electrical.rpt
