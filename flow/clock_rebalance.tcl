# The top's register leaves on extracted parasitics, after routing.
#
# The tree stage aims every leaf of the top's own registers with chains of delay buffers
# (clock_delay_buffer) timed on placement estimates, and moves each band's aim by what routing
# added in the first routed top (clock_route_correction). Routing then spreads the leaves again:
# in the top of the stamp-clone slice, the registers of one ingress lane's leaf came out 64 ps
# after the median leaf at the slow corner, behind nine delay buffers, and sign-off's port register
# skew read 57.1 ps against its 46.3. This step reads every register group that sits behind a delay
# chain, and where its mean arrival lies more than clock_rebalance_window (ps) from the median of
# all the top's clk registers, takes whole stages out of its chain or adds stages to it, each stage
# timed as the chain's own mean stage delay. New cells join the supply nets with the stage's
# global_connect before its detailed route. The clock root, the trunk, the slice pins and every
# other buffer stay as they are. Called after the first global route of the post-route stage, so
# that the nets changed here are routed again and the repair that follows sees them.

# The delay chain above a register's clock pin: the single-load delay buffers that first appear
# walking up the tree from the pin, nearest the pin first, or an empty list.
proc rebalance_chain {iterm} {
  global clock_delay_buffer
  set net [$iterm getNet]
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set loads [llength [lmap i [$net getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }]]
    if {$master eq $clock_delay_buffer && $loads == 1} {
      lappend chain $inst
    } elseif {[llength $chain]} {
      break
    }
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

proc rebalance_leaves {} {
  global block clock_delay_buffer clock_rebalance_window
  set dbu [$block getDbUnitsPerMicron]

  # registers of the top's own clk tree, grouped by the chain above them
  set all_arrivals {}
  set groups [dict create]
  set unchained 0
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend all_arrivals $arrival
    set chain [rebalance_chain $iterm]
    if {![llength $chain]} {
      incr unchained
      continue
    }
    set key [[lindex $chain 0] getName]
    if {![dict exists $groups $key]} { dict set groups $key [dict create chain $chain arrivals {}] }
    dict set groups $key arrivals [concat [dict get $groups $key arrivals] [list $arrival]]
  }
  if {![llength $all_arrivals]} { error "clock rebalance: no registers of clk found" }
  set sorted [lsort -real $all_arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "clock rebalance: %d registers, %.1f to %.1f ps, median %.1f ps; %d chains, %d registers behind none" \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $median [dict size $groups] $unchained]

  set removed 0
  set added 0
  set moved 0
  set index 0
  set changed_nets {}
  dict for {key group} $groups {
    set chain [dict get $group chain]
    set values [dict get $group arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$mean - $median}]
    if {abs($offset) <= $clock_rebalance_window} continue
    # the chain's own stage delay, from the arrivals at its ends
    set bottom [lindex $chain 0]
    set top [lindex $chain end]
    set out_arrival [get_property [get_pins [$bottom getName]/Y] arrival_max_rise]
    set in_arrival [get_property [get_pins [$top getName]/A] arrival_max_rise]
    set stage [expr {($out_arrival - $in_arrival) / [llength $chain]}]
    set count [expr {int(abs($offset) / $stage + 0.5)}]
    if {$offset > 0} { set count [expr {min($count, [llength $chain])}] }
    if {$count == 0} continue
    set loads [lmap i [[[$bottom findITerm Y] getNet] getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }]
    if {$offset > 0} {
      # the loads go to the net ahead of the count-th stage; the stages and their outputs go
      set feed [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
      lappend changed_nets [$feed getName]
      foreach load $loads {
        $load disconnect
        $load connect $feed
      }
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        set out [[$inst findITerm Y] getNet]
        lappend changed_nets [$out getName]
        odb::dbInst_destroy $inst
        if {[llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
      }
      incr removed $count
    } else {
      # new stages between the chain's last buffer and its loads, at that buffer
      set feed [[$bottom findITerm Y] getNet]
      lappend changed_nets [$feed getName]
      lassign [$bottom getLocation] x y
      for {set step 0} {$step < $count} {incr step} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] clkbuf_rebalance_$index]
        set net [odb::dbNet_create $block clknet_rebalance_$index]
        incr index
        $net setSigType CLOCK
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set feed $net
      }
      foreach load $loads {
        $load disconnect
        $load connect $feed
      }
      incr added $count
    }
    incr moved
    puts [format "clock rebalance: %s (%d registers) at %+.1f ps, stage %.1f ps, %s %d of %d stages" \
      $key [llength $values] $offset $stage [expr {$offset > 0 ? "removed" : "added"}] $count [llength $chain]]
  }
  puts "clock rebalance: $moved chains changed, $removed stages removed, $added added"
  return [lsort -unique $changed_nets]
}

# A copy of an extraction without the named nets, which then keep the placement estimate. The
# estimator stops the next repair (EST-0104) while nets changed by hand wait for it, so after the
# changes every net is estimated again, and the extraction read back for all but the changed ones.
proc spef_without {from to names} {
  set skip [dict create]
  foreach name $names { dict set skip $name 1 }
  set map [dict create]
  set in [open $from]
  set out [open $to w]
  set section ""
  set dropping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> key name]} {
      if {[dict exists $skip $name]} { dict set map $key 1 }
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set section nets
      set dropping [expr {[dict exists $map $key] || [dict exists $skip $key]}]
      if {$dropping} { incr dropped }
    }
    if {!$dropping} { puts $out $line }
    if {$dropping && [string match {\*END*} $line]} { set dropping 0 }
  }
  close $in
  close $out
  return $dropped
}
