# Overflowed gcells left by a global route
#
# The router writes its congestion report only when a route ends congested, and an incremental
# route writes none even then: it only warns GRT-0115. So the route's own messages say whether it
# ended congested, and the report, where there is one, gives the count. A congested route without
# a report, a report older than the route, or a line of either that does not parse is an error.
proc route_overflow {messages report started} {
  set congested 0
  foreach line [split $messages \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\[(INFO|WARNING) ([A-Z]+)-(\d+)\] } $line -> severity tool id]} {
      error "global route: unparsed router message: $line"
    }
    if {$tool eq "GRT" && $id eq "0115"} { set congested 1 }
  }

  if {![file exists $report]} {
    if {$congested} {
      error "global route: the route ended congested (GRT-0115) and wrote no report $report"
    }
    return 0
  }
  if {[file mtime $report] < $started} {
    error "global route: $report is older than the route"
  }

  set entries 0
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line]} {
      incr entries
    } elseif {![regexp {^(\tsrcs:( net:\S+)*|\tcomment: capacity:\d+ usage:\d+ overflow:\d+|\tbbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer \S+|)$} $line]} {
      error "global route: unparsed line in $report: $line"
    }
  }
  if {$congested && !$entries} {
    error "global route: the route ended congested (GRT-0115) and $report lists no gcell"
  }
  return $entries
}
