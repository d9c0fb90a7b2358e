# Slice clock tree, with the SRAM clock pins on the register tree, then timing repair
source flow/settings.tcl
load_checkpoint 3_place.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_placement_padding -global -left 1 -right 1

# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# flops. Their clock pins come off the net for the build and go onto a leaf of the register tree.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  lappend srams [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# The segment stamps' clock gates drive their 17 flops themselves. The tree builder put three
# BUFx12f under each of the 64 gates (192 buffers and 192 clock nets), all in the channel patch
# where the stamps sit; with the channel's cells at 80 to 90% there, the global router sent the
# nets that cross the patch, the stamps' own leaves among them, round loops of up to 60 um. Each
# stamp's subtree is taken out, its flops go onto the gate's output, and the gate becomes an
# ICGx8DC in LVT, as the flops: a stamp's flops lie with the same bits of the other stamps, so
# the gate drives about 30 fF, where an ICGx5 gave up to 68 ps of clock pin slew at the typical
# corner on estimated wires, and this one 46 ps. The balancing below then delays the gate's clock
# input to the register tree's arrival.
set stamp_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set stamp_buffers 0
set stamp_gates 0
foreach inst [$block getInsts] {
  if {![string match {u_age.g_stamp*.u_gate.u_icg} [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  set cells {}
  set frontier [list $gated]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
          lappend sinks $iterm
        } elseif {[regexp {^(clkbuf|clkload)} [$load getName]]} {
          lappend cells $load
          set out [$load getFirstOutput]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        } else {
          error "stamp subtree of [$inst getName]: unexpected load [$load getName]"
        }
      }
    }
    set frontier $next
  }
  if {[llength $sinks] != 17} { error "stamp subtree of [$inst getName]: [llength $sinks] flops, not 17" }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated
  }
  foreach cell $cells {
    set out [$cell getFirstOutput]
    set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    odb::dbInst_destroy $cell
    if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    incr stamp_buffers
  }
  $gated setNonDefaultRule NULL
  $inst swapMaster $stamp_gate_master
  incr stamp_gates
}
puts "stamp clock gates driving their flops: $stamp_gates, tree cells taken out: $stamp_buffers"

# Each stamp gate is cloned: its 17 flops spread over the whole stamp patch (about 25 by 40 um),
# and a gate in the middle drove 55 to 63 um of leaf wire, which gave up to 78.3 ps of clock pin
# slew at the typical corner once routed. The flops are split in two by a two-means on their
# places, the clone takes the second group on a net of its own with the same clock, enable and
# test enable, and each gate stands at its group's centre (legalized below).
proc centre {points} {
  set sx 0.0; set sy 0.0
  foreach point $points { lassign $point x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}
set stamp_clones 0
foreach inst [$block getInsts] {
  if {![string match {u_age.g_stamp*.u_gate.u_icg} [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set places [lmap iterm $sinks { lrange [$iterm getAvgXY] 1 2 }]
  # seeds: the two flops farthest apart along the wider spread
  set xs [lmap point $places { lindex $point 0 }]
  set ys [lmap point $places { lindex $point 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) > ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -real -indices [expr {$axis ? $ys : $xs}]]
  set seeds [list [lindex $places [lindex $order 0]] [lindex $places [lindex $order end]]]
  for {set pass 0} {$pass < 8} {incr pass} {
    set groups [list {} {}]
    foreach point $places iterm $sinks {
      set distances [lmap seed $seeds { expr {abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1])} }]
      set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset groups $side [concat [lindex $groups $side] [list [list $point $iterm]]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} { error "stamp gate [$inst getName]: a group is empty" }
    set seeds [lmap group $groups { centre [lmap entry $group { lindex $entry 0 }] }]
  }
  set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone"]
  set clone_net [odb::dbNet_create $block "[$gated getName]_clone"]
  $clone_net setSigType CLOCK
  foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
  [$clone findITerm GCLK] connect $clone_net
  foreach entry [lindex $groups 1] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $clone_net
  }
  foreach cell [list $inst $clone] seed $seeds {
    lassign $seed x y
    set x [expr {int($x) - [[$cell getMaster] getWidth] / 2}]
    $cell setLocation $x [expr {int($y)}]
    $cell setPlacementStatus PLACED
  }
  incr stamp_clones
}
puts "stamp clock gates cloned: $stamp_clones"

# The builder balances the clock-gate branches against the register tree coarsely: register
# clock pins spread over about 100 ps. Every leaf net whose pins arrive early is given buffers
# in front of its driver until its mean arrival (slow corner) is near the aim.
set_propagated_clock [all_clocks]
proc leaf_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    dict lappend arrivals [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
  }
  return [dict map {net values} $arrivals { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}
proc delay_leaf {net count} {
  global block clock_delay_buffer
  set driver [[$block findNet $net] getFirstOutput]
  set inst [$driver getInst]
  set input [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }] 0]
  if {[string match ICG* [[$inst getMaster] getName]]} { set input [$inst findITerm CLK] }
  set feed [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::balance_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] clkbuf_balance_$index]
    set out [odb::dbNet_create $block clknet_balance_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $out
  }
  $input connect $feed
}
set balance_count 0
estimate_parasitics -placement
foreach round {1 2} {
  set means [leaf_arrivals]
  set values [dict values $means]
  puts [format "round %d: %d leaves, mean arrivals %.1f to %.1f ps" $round [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict for {net mean} $means {
    set count [expr {int(($clock_insertion_aim - $mean) / $clock_delay_step + 0.5)}]
    if {$count > 0} { delay_leaf $net $count }
  }
  estimate_parasitics -placement
}
puts "balance buffers: $balance_count"

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest
# leaf buffer of the ungated tree, so that it is clocked with that leaf's flops. Hung on the leaf
# itself, its 25 fF pin and long wire slowed the leaf's flops too.
proc leaf_buffers {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
        set out [[$inst getFirstOutput] getNet]
        if {$out eq "NULL"} continue
        foreach load [$out getITerms] {
          if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
        lappend next $out
      }
    }
    set frontier $next
  }
  return [lsort -unique $leaves]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set ram_index 0
set ram_buffers {}
foreach entry $srams {
  lassign $entry inst root_name
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers [$block findNet $root_name]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf buffer of the $root_name tree for [$inst getName]" }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_ram$ram_index]
  set net [odb::dbNet_create $block clknet_ram$ram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set step [expr {round(($macro_halo + 1.0) * $dbu)}]
  set x [expr {$pin_x < $centre_x ? $pin_x + $step : $pin_x - $step - [[$best getMaster] getWidth]}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clk on %s, fed like %s %.1f um away" [$inst getName] [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  lappend ram_buffers [list $inst $buffer $root_name]
  incr ram_index
}
detailed_placement

# The SRAM clock must arrive with the registers that launch into it, not after them. Late, it
# needs hold delay cells on its inputs (the fakeram asks 50 ps of hold at every corner), and those
# cost the same paths their setup: the first routed slice had ram1's clock 20 ps behind its
# launching registers at the fast corner, and four HB4 cells on its write data. Each SRAM buffer
# is fed from the net of the register tree that brings the SRAM clock nearest the launching
# registers' mean arrival (slow corner) without passing it.
proc tree_nets {root} {
  set nets {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
        if {[string match clkbuf_ram* [$inst getName]]} continue
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} { lappend next $out }
      }
    }
    set frontier $next
  }
  return $nets
}
proc launch_arrival {inst} {
  set data_pins {}
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} { lappend data_pins $pin }
  }
  set arrivals {}
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  return [list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
estimate_parasitics -placement
set ram_reach [expr {80.0 * $dbu}]
foreach entry $ram_buffers {
  lassign $entry inst buffer
  set pin [get_pins [$inst getName]/clk]
  set input [$buffer findITerm A]
  set feed [$input getNet]
  lassign [launch_arrival $inst] launch_count target
  set before [get_property $pin arrival_max_rise]
  lassign [$buffer getLocation] buffer_x buffer_y

  # The leaf's buffer first; where every feed leaves the SRAM late, the root buffer size too.
  set masters [list [[$buffer getMaster] getName]]
  if {$clock_root_buffer ni $masters} { lappend masters $clock_root_buffer }
  foreach master $masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set arrivals [dict create $feed [get_property $pin arrival_max_rise]]
    foreach net [tree_nets [$block findNet [lindex $entry 2]]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $net eq $feed} continue
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) > $ram_reach} continue
      set driven [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      if {$driven > $target - 25 || $driven < $target - 110} continue
      # Only the two nets whose loads changed are estimated again, and every delay is
      # recomputed: a full estimate here made this search most of the stage's time (2 h 27 min in
      # clean build 3), and without the recomputation the timer kept stale delays (two of the
      # four SRAMs took other feeds). With both, the stage's database came out byte for byte as
      # with a full estimate per candidate, in 81 minutes on the same placement.
      set previous [$input getNet]
      $input disconnect
      $input connect $net
      foreach changed [list $previous $net] { est::estimate_parasitic_net [sta::find_net [$changed getName]] }
      sta::delays_invalid
      dict set arrivals $net [get_property $pin arrival_max_rise]
    }

    # the latest feed that is not late, else the earliest
    set best ""
    dict for {net arrival} $arrivals {
      if {$best eq ""} { set best $net; continue }
      set held [dict get $arrivals $best]
      if {$arrival <= $target ? ($held > $target || $arrival > $held) : ($held > $target && $arrival < $held)} {
        set best $net
      }
    }
    if {[dict get $arrivals $best] <= $target} break
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  puts [format "%s clk: %d launching registers at %.1f ps mean, clock %.1f ps before, %.1f ps on %s by %s" \
    [$inst getName] $launch_count $target $before [get_property $pin arrival_max_rise] [$best getName] [[$buffer getMaster] getName]]
}

# chains again, leaf by leaf
source flow/scan_restitch.tcl
set crossings [restitch_chains $scan_domains $scan_band $synchronizer_first_stage $build/reports/scan_chains_cts.txt]
puts "scan chains restitched: $crossings steps between leaves"

# With the tree built, the SDC's port budgets count from the registers' real mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold repair may use the kit's delay cells, which the dont-use list otherwise bars with the weak
# sizes: a BUFx2 gives about 10 ps at the fast corner, and the SI pins and ingress inputs need up
# to 60 ps each, which in BUFx2 filled the south edge of the slice.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_delay_cells]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# new cells join the supply nets
global_connect

save_checkpoint 4_1_cts
