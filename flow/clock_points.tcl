# clk arrivals at the slice clock pins and at the top's own registers, and hclk's, on the routed top at one corner
source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
load_checkpoint $::env(CHECKPOINT) [list $corner]
read_spef -corner $corner $::env(SPEF)
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==amq_slice" *] -filter "name==clk"] {
  puts [format "slice pin %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach clock {clk hclk} {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref] || $ref eq "amq_slice" || [string match fake* $ref]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend values $arrival
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  puts [format "%s own registers %d: %.1f to %.1f, mean %.1f" $clock [llength $values] [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]]
}
