# Cases of the overflow count: each names its messages, its report and the outcome it expects.
source flow/grt_overflow.tcl
set out $::env(OUT)
set started [clock seconds]

set congested "\[WARNING GRT-0704\] Try reduce the layer adjustment from 15% to 5%
\[WARNING GRT-0115\] Global routing finished with congestion. Check the congestion regions in the DRC Viewer."
set entry "violation type: Horizontal congestion
\tsrcs: net:_02337_ net:ing_msg\[434\] net:net4426
\tcomment: capacity:14 usage:16 overflow:2
\tbbox = (66.6900, 6.2700) - (67.2600, 6.8400) on Layer -"

proc write_report {path text {mtime {}}} {
  set channel [open $path w]
  puts $channel $text
  close $channel
  if {$mtime ne ""} { file mtime $path $mtime }
}

# name, messages, report text ("" for none), report's age in seconds, expected count or "error"
set cases [list \
  [list clean "" "" 0 0] \
  [list clean_with_info "\[INFO GRT-0018\] Total wirelength: 1024 um" "" 0 0] \
  [list congested_with_report $congested "$entry\n$entry\n$entry" 0 3] \
  [list report_without_warning "" "$entry\n$entry" 0 2] \
  [list missing_report $congested "" 0 error] \
  [list stale_report $congested "$entry\n$entry" 3600 error] \
  [list stale_report_clean "" "$entry" 3600 error] \
  [list unparsed_report_line $congested "$entry\nTotal overflow: 2" 0 error] \
  [list unparsed_message "global route ended" "" 0 error] \
  [list congested_empty_report $congested "" 0 error_empty] \
]

set failures 0
foreach case $cases {
  lassign $case name messages text age expected
  set report $out/$name.rpt
  file delete -force $report
  if {$expected eq "error_empty"} {
    write_report $report ""
    set expected error
  } elseif {$text ne ""} {
    write_report $report $text [expr {$started - $age}]
  }
  if {[catch {route_overflow $messages $report $started} result]} {
    set got error
  } else {
    set got $result
  }
  set verdict [expr {$got eq $expected ? "ok" : "WRONG"}]
  if {$verdict ne "ok"} { incr failures }
  puts "case $name: expected $expected, got $got ($verdict)[expr {$got eq "error" ? ": $result" : ""}]"
}
puts "GRT OVERFLOW [expr {$failures ? "FAIL $failures of [llength $cases] cases" : "PASS"}]"
