# Top clock trees: a tree for each band of the top's own flops and the builder's hclk tree, a balanced trunk
# of our own to the four slice clock pins, and the top's flops delayed to the slices' insertion
source flow/settings.tcl
# Typical is loaded too, so that the hold repair here sees every sign-off corner.
load_checkpoint 3_place.odb {slow fast typical}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_placement_padding -global -left 1 -right 1

# The slices get the trunk below, and the register files hang on the register tree afterwards.
set slice_pins {}
set regfile_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "amq_slice"} {
    lappend slice_pins [$inst findITerm clk]
  } elseif {$master eq "fakeregfile_128x64"} {
    foreach pin {rclk wclk} { lappend regfile_pins [$inst findITerm $pin] }
  } else {
    continue
  }
}
set clock_root [[lindex $slice_pins 0] getNet]
foreach iterm [concat $slice_pins $regfile_pins] { $iterm disconnect }

# The top's flops lie in the south band, the north band and the west strip, around the slices.
# One tree from the middle of the die drove leaves across 100 to 150 um, so each band gets a
# tree of its own from a root buffer at its centre.
set slice_bottom 1e12
set slice_top 0
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  set slice_bottom [expr {min($slice_bottom, [$box yMin])}]
  set slice_top [expr {max($slice_top, [$box yMax])}]
}
set west_limit [expr {round(($west_strip + $core_margin) * $dbu)}]
proc band_at {x y} {
  global west_limit slice_bottom slice_top
  if {$x < $west_limit && $y >= $slice_bottom && $y <= $slice_top} { return west }
  expr {$y < ($slice_bottom + $slice_top) / 2 ? "south" : "north"}
}
set band_sinks [dict create south {} north {} west {}]
foreach iterm [$clock_root getITerms] {
  if {![$iterm isInputSignal]} continue
  dict lappend band_sinks [band_at {*}[[$iterm getInst] getLocation]] $iterm
}
set tree_nets {}
set band_buffers {}
dict for {band sinks} $band_sinks {
  if {![llength $sinks]} continue
  set sx 0
  set sy 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_band_$band]
  set net [odb::dbNet_create $block clknet_band_$band]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
  lappend band_buffers $buffer
  puts "band $band: [llength $sinks] sinks"
}

# A clock buffer at (x, y) um from feed; returns its output net.
set clock_count 0
proc clock_buffer {master feed x y} {
  global block db dbu
  set index [incr ::clock_count]
  set buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_trunk_$index]
  set out [odb::dbNet_create $block clknet_trunk_$index]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $out
}

# Repeaters from feed along a path of points (um), evenly spaced at most trunk_repeat apart and
# stopping one step short of the end; returns the net that reaches the end.
proc clock_line {feed points} {
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($total / $::trunk_repeat)))}]
  for {set step 1} {$step < $count} {incr step} {
    set left [expr {$total * $step / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$left <= $length} break
      set left [expr {$left - $length}]
    }
    set share [expr {$length > 0 ? $left / $length : 0.0}]
    set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
    set feed [clock_buffer $::trunk_buffer $feed $x $y]
  }
  return $feed
}

# Trunk: from the west pin east along the south band to a root below the channel between the
# middle slices. A wire that ended on two slice pins 88 um apart came out 45 to 60 ps slower routed
# than estimated, with 160 ps of slew at the pins, so the repeaters carry only light loads and
# each slice pin gets its own buffer.
set pins [lsort -real -index 0 [lmap iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm
}]]
set trunk_y [expr {[lindex $pins 0 1] - $trunk_drop}]
set root_x [expr {([lindex $pins 1 0] + [lindex $pins 2 0]) / 2}]
set pitch [expr {[lindex $pins 2 0] - [lindex $pins 1 0]}]
lassign [[lindex [$clock_root getBTerms] 0] getFirstPinLocation] found port_x port_y
set port_x [expr {$port_x / double($dbu) + 2.0}]
set port_y [expr {$port_y / double($dbu)}]
set trunk_start $clock_count
set feed [clock_buffer $trunk_buffer $clock_root $port_x $port_y]
set feed [clock_line $feed [list [list $port_x $port_y] [list $port_x $trunk_y] [list $root_x $trunk_y]]]
set root [clock_buffer $trunk_buffer $feed $root_x $trunk_y]
set bands [clock_buffer $clock_root_buffer $feed $root_x [expr {$trunk_y - 2.0}]]

# Slices: root, a pair buffer between two slices and a buffer under each slice pin, so that every
# slice sees the same three stages and a sharp edge. With a repeater half a pitch out as a fourth
# stage, the routed trunk of attempt 2 reached the slice pins at 293 to 307 ps (slow corner) and
# the slices' latest flops at 616 ps, so the root drives the pairs a full pitch away itself.
set pin_y [expr {[lindex $pins 0 1] - 2.0}]
foreach side {-1 1} pair_pins [list [lrange $pins 0 1] [lrange $pins 2 3]] {
  set pair [clock_buffer $trunk_buffer $root [expr {$root_x + $side * $pitch}] $trunk_y]
  foreach pin $pair_pins {
    lassign $pin x y iterm
    $iterm connect [clock_buffer $clock_root_buffer $pair $x $pin_y]
  }
}
set trunk_nets {}
for {set index [expr {$trunk_start + 1}]} {$index <= $clock_count} {incr index} {
  if {"clknet_trunk_$index" ne [$bands getName]} { lappend trunk_nets clknet_trunk_$index }
}

# The top's own trees branch off beside the root, behind the tree delay added further down. The
# north feed climbs the channel between the middle slices, which lies straight above the root.
foreach buffer $band_buffers {
  lassign [$buffer getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$y > $trunk_y + [slice_height]} {
    set corner [list $root_x $y]
  } else {
    set corner [list $x $trunk_y]
  }
  [$buffer findITerm A] connect [clock_line $bands [list [list $root_x $trunk_y] $corner [list $x $y]]]
}
detailed_placement

# With named nets the builder makes trees only for those, so the gated nets and hclk are named too.
set gate_index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  $gated rename clknet_gated_[incr gate_index]
  lappend tree_nets [$gated getName]
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -clk_nets $tree_nets
set_propagated_clock [all_clocks]

# Split wide tree nets. The builder left some leaves and the gate trees' nets 100 to 130 um wide,
# with up to 120 ps of clock pin slew at the typical corner. Each such net gets a second driver
# beside the first, which takes the loads of the far half.
foreach pass {1 2} {
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF} $master] || [string match clkbuf_trunk* [$inst getName]]} continue
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm
    }]
    if {[llength $loads] < 3} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $clock_split_span} continue
    set axis [expr {$width >= $height ? 0 : 1}]
    set far [lrange [lsort -real -index $axis $loads] [expr {[llength $loads] / 2}] end]
    set sx 0.0
    set sy 0.0
    foreach load $far {
      set sx [expr {$sx + [lindex $load 0]}]
      set sy [expr {$sy + [lindex $load 1]}]
    }
    set out [clock_buffer $master [[$inst findITerm A] getNet] [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
    foreach load $far {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $out
    }
    incr splits
  }
  puts "split pass $pass: $splits nets"
}
detailed_placement
estimate_parasitics -placement

# The top's flops aim at the middle of the slices' own flops after routing: the trunk's arrival at
# the slice pins plus the middle of the slices' insertion spread from their routed view (slow
# corner), each moved by what routing adds to this stage's estimate at the slice pins and in the
# flop's band.
set trunk 0.0
foreach pin $pins {
  set iterm [lindex $pin 2]
  set trunk [expr {$trunk + [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise] / 4}]
}
lassign [block_clock_spread amq_slice slow] slice_first slice_last
set routed_trunk [expr {$trunk + $clock_route_correction(slice)}]
foreach band {south north west} {
  set aim($band) [expr {$routed_trunk + ($slice_first + $slice_last) / 2 - $clock_route_correction($band)}]
}
puts [format "trunk %.1f ps at the slice pins (%.1f routed), routed slice flops %.1f to %.1f ps, aims south %.1f, north %.1f, west %.1f ps" \
  $trunk $routed_trunk [expr {$routed_trunk + $slice_first}] [expr {$routed_trunk + $slice_last}] \
  $aim(south) $aim(north) $aim(west)]

# Register files: a buffer each beside its clock pins, fed from the nearest buffer of the clk tree
# that is early enough for the balancing below to reach the aim. Fed like the nearest leaf, they
# came 60 ps past the aim.
proc tree_buffers {roots} {
  set buffers {}
  set frontier $roots
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
        set out [[$inst getFirstOutput] getNet]
        if {$out eq "NULL"} continue
        lappend buffers $inst
        lappend next $out
      }
    }
    set frontier $next
  }
  return [lsort -unique $buffers]
}
set feeds {}
foreach buffer [tree_buffers [lmap buffer $band_buffers {[$buffer findITerm Y] getNet}]] {
  lappend feeds [list $buffer [get_property [get_pins [$buffer getName]/A] arrival_max_rise]]
}
foreach iterm $regfile_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set limit [expr {$aim([band_at $pin_x $pin_y]) - $clock_regfile_early}]
  set best ""
  foreach entry $feeds {
    lassign $entry feed arrival
    if {$arrival >= $limit} continue
    lassign [$feed getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no early buffer of the clk tree for [[$iterm getInst] getName]" }
  set net [clock_buffer $clock_leaf_buffer [[$best findITerm A] getNet] \
    [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) - 2.0}]]
  $iterm connect $net
}
# Far sinks. The builder placed some leaf drivers away from their loads, and moving a mixed net's
# flops behind a chain of their own (delay_registers, below) leaves its clock gates on a driver
# placed for the whole group: in a trial top, a leaf buffer reached its five flops in the ingress
# band from 48 to 84 um away (up to 83 ps of clock pin slew at TT on estimated wires), a split
# buffer drove the broadcast gates of ingress 0 and 3 from 70 um on either side, and in clean
# build 6 that gate of ingress 3 saw 105.6 ps routed. Register and clock gate clock pins further
# than clock_far_sink from their driver get a leaf buffer at the middle of each group of them
# within clock_cluster_diameter, fed from the same net. The trunk's nets to the slices stay as
# they are. Run before the balancing, which then times the new stage, and again before its last
# round, for the gates that delay_registers left behind.
proc far_sinks {tag} {
  global block dbu clock_far_sink clock_cluster_diameter clock_leaf_buffer trunk_nets
  set limit [expr {$clock_far_sink * $dbu}]
  set diameter [expr {$clock_cluster_diameter * $dbu}]
  set added 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact $trunk_nets [$net getName]] >= 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|CKINV|INV)} [$master getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} { lappend far [list $x $y $iterm] }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] x0 y0
      set group {}
      set rest {}
      foreach load $far {
        lassign $load x y
        if {abs($x - $x0) + abs($y - $y0) <= $diameter} { lappend group $load } else { lappend rest $load }
      }
      set sx 0.0
      set sy 0.0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      set out [clock_buffer $clock_leaf_buffer $net [expr {$sx / [llength $group] / $dbu}] [expr {$sy / [llength $group] / $dbu}]]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $out
      }
      incr added
      incr moved [llength $group]
      set far $rest
    }
  }
  puts "far clock sinks ($tag): $moved pins over $clock_far_sink um from their driver, $added leaf buffers"
}
far_sinks "before balancing"

detailed_placement
estimate_parasitics -placement

# The slices are registers to the timer too; their pins stay on the trunk.
proc leaf_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock] && [$master getName] eq "amq_slice"} continue
    dict lappend arrivals [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
  }
  return [dict map {net values} $arrivals { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}
proc delay_leaf {net count master} {
  global block
  set driver [[$block findNet $net] getFirstOutput]
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
  } else {
    set input [$inst findITerm A]
  }
  set feed [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set feed [clock_buffer $master $feed [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  $input connect $feed
}

# A net that clocks flops and also feeds buffers or gates keeps its driver: its flops move behind
# a chain of their own, ending in a buffer like the driver, so that the branches below keep their
# timing. Delaying the driver had pushed those branches past the aim by up to 180 ps.
proc clock_branches {net} {
  foreach iterm [[$::block findNet $net] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} { return 1 }
    if {[regexp {^(BUF|CKINV|INV)} $name]} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} { return 1 }
    }
  }
  return 0
}
proc delay_registers {net count master} {
  global block dbu
  set dbnet [$block findNet $net]
  set registers {}
  set sx 0
  set sy 0
  foreach iterm [$dbnet getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $name] || [regexp {^(BUF|CKINV|INV)} $name]} continue
    lappend registers $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set x [expr {$sx / [llength $registers] / double($dbu)}]
  set y [expr {$sy / [llength $registers] / double($dbu)}]
  set feed $dbnet
  for {set step 1} {$step < $count} {incr step} {
    set feed [clock_buffer $master $feed $x $y]
  }
  set feed [clock_buffer [[[[$dbnet getFirstOutput] getInst] getMaster] getName] $feed $x $y]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $feed
  }
}

# A leaf takes the aim of the band where its driver sits.
proc leaf_band {net} {
  band_at {*}[[[[$::block findNet $net] getFirstOutput] getInst] getLocation]
}
proc leaf_lags {means} {
  dict map {net mean} $means { expr {$::aim([leaf_band $net]) - $mean} }
}

# First a common delay ahead of the top's own trees, as far as the latest leaf allows against its
# band's aim, then buffers at the early leaves.
set least [tcl::mathfunc::min {*}[dict values [leaf_lags [leaf_arrivals clk]]]]
set count [expr {int($least / $clock_root_step)}]
if {$count > 0} {
  delay_leaf [$bands getName] $count $clock_root_buffer
  puts [format "tree delay: %d buffers for %.1f ps" $count $least]
}
estimate_parasitics -placement
foreach round {1 2 3} {
  if {$round == 3} {
    far_sinks "before round 3"
    estimate_parasitics -placement
  }
  set lags [leaf_lags [leaf_arrivals clk]]
  set values [dict values $lags]
  puts [format "round %d: %d leaves, %.1f to %.1f ps short of their aims" $round [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict for {net lag} $lags {
    set count [expr {int($lag / $clock_delay_step + 0.5)}]
    if {$count <= 0} continue
    if {[clock_branches $net]} {
      delay_registers $net $count $clock_delay_buffer
    } else {
      delay_leaf $net $count $clock_delay_buffer
    }
  }
  estimate_parasitics -placement
}
set means [leaf_arrivals clk]
foreach band {south north west} {
  set values [dict values [dict filter $means script {net mean} { expr {[leaf_band $net] eq $band} }]]
  if {![llength $values]} continue
  puts [format "balanced %s: %d leaves, mean arrivals %.1f to %.1f ps, aim %.1f ps" $band [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $aim($band)]
}
puts "clock buffers of our own: $clock_count"
detailed_placement

# Long tree nets above the leaves get double spacing, as the builder gives its own root nets. In
# attempt 2 (see Top clock tree), our trunk and tree nets in the south band came out at 1.8 to 2.7
# times their estimated wire delay, about 60% of their capacitance being coupling, against 1.2 to
# 1.3 times for the builder's spaced nets beside them.
create_ndr -name clock_spaced \
  -width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.04 M9 0.04} \
  -spacing {M1 0.036 M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.08 M9 0.08}
set spaced [$block findNonDefaultRule clock_spaced]

# The trunk to the slices takes the same rule. Twice as wide from M4 up, it reached the slice pins
# 49 ps sooner on global routes, but the detailed route kept 21 RECTONLY violations where its wide
# segments met vias, on M4 and M5, and stopped converging.
foreach name $trunk_nets {
  [$block findNet $name] setNonDefaultRule $spaced
}
set spaced_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
  set xs {}
  set ys {}
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]} {
      set leaf 1
      break
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$leaf} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= $clock_ndr_span} continue
  $net setNonDefaultRule $spaced
  incr spaced_count
}
puts "tree nets spaced: $spaced_count"

# chains again, leaf by leaf
source flow/scan_restitch.tcl
set crossings [restitch_chains $scan_domains $scan_band $synchronizer_first_stage $build/reports/scan_chains_cts.txt]
puts "scan chains restitched: $crossings steps between leaves"

# With the trees built, the SDC's port budgets count from the registers' real mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold into the slices is repaired here with a wider margin, set as extra uncertainty at the slice
# clock pins for this repair only. The inputs' wires were estimated slower than extracted, and the
# later repair on global routes keeps only the common margin.
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $clock_slice_hold_margin}] \
  [get_pins -of_objects [get_cells -filter "ref_name==amq_slice" *] -filter "name==clk"]
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name==amq_slice" *] -filter "direction==input"] \
  -format full_clock_expanded

# hold repair may use the kit's delay cells (see the slice's tree)
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_delay_cells]
read_sdc constraints/$level.sdc

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# new cells join the supply nets
global_connect

save_checkpoint 4_1_cts
