#!/usr/bin/env tclsh
# Joins message acceptances with segment SRAM writes and reports write latency.
# Usage: tclsh latency.tcl isolated|workload LOG PERIOD_NS ?LIMIT?

if {[llength $argv] < 3} {
    puts "usage: latency.tcl isolated|workload LOG PERIOD_NS ?LIMIT?"
    exit 2
}
lassign $argv mode log period limit
if {$limit eq ""} {
    set limit 8
}
if {$mode ni {isolated workload}} {
    puts "LATENCY FAIL unknown mode $mode"
    exit 2
}
if {[catch {open $log r} file]} {
    puts "LATENCY FAIL cannot read $log"
    exit 1
}

set accepts 0
set writes 0
while {[gets $file line] >= 0} {
    if {[regexp {^LATENCY accept ([0-9.]+) ([0-9]+) ([0-9a-f]+)$} $line -> time producer message]} {
        set accepted($message) $time
        incr accepts
    } elseif {[regexp {^LATENCY write ([0-9.]+) ([0-9a-f]+)} $line -> time message]} {
        if {![info exists written($message)]} {
            set written($message) $time
        }
        incr writes
    }
}
close $file

if {$writes == 0 || $accepts == 0} {
    puts "LATENCY FAIL $log: $accepts acceptances and $writes SRAM writes"
    exit 1
}

# latency in cycles from the accepting edge E to the writing edge
set count 0
set total 0
set worst 0
set worst_message ""
set unwritten 0
foreach message [array names accepted] {
    if {![info exists written($message)]} {
        incr unwritten
        continue
    }
    set cycles [expr {round(($written($message) - $accepted($message)) / $period)}]
    incr count
    incr total $cycles
    if {$cycles > $worst} {
        set worst $cycles
        set worst_message $message
    }
    if {[info exists histogram($cycles)]} {
        incr histogram($cycles)
    } else {
        set histogram($cycles) 1
    }
}

puts "$mode: $accepts messages accepted, $count joined with their writes, $unwritten never written"
if {$count == 0} {
    puts "LATENCY FAIL no message joined with an SRAM write"
    exit 1
}
set mean [expr {double($total) / $count}]

# the whole histogram for single messages, percentiles under load
if {$mode eq "isolated"} {
    set spread {}
    foreach cycles [lsort -integer [array names histogram]] {
        lappend spread "E+$cycles:$histogram($cycles)"
    }
    puts "isolated: write edges [join $spread { }]"
} else {
    set seen 0
    set within 0
    set marks {}
    set wanted {50 90 99}
    foreach cycles [lsort -integer [array names histogram]] {
        incr seen $histogram($cycles)
        if {$cycles <= $limit} {
            set within $seen
        }
        while {[llength $wanted] > 0 && $seen * 100 >= [lindex $wanted 0] * $count} {
            lappend marks "[lindex $wanted 0]% by E+$cycles"
            set wanted [lrange $wanted 1 end]
        }
    }
    puts [format "workload: %.1f%% written by E+%d, %s" [expr {100.0 * $within / $count}] $limit [join $marks {, }]]
}
if {$mode eq "isolated"} {
    puts [format "isolated: maximum E+%d against the limit of E+%d" $worst $limit]
    if {$worst > $limit} {
        puts "LATENCY FAIL message $worst_message written at E+$worst"
        exit 1
    }
    if {$unwritten != 0} {
        puts "LATENCY FAIL $unwritten messages never written"
        exit 1
    }
} else {
    puts [format "workload: mean E+%.2f, maximum E+%d" $mean $worst]
}
puts "LATENCY PASS"
exit 0
