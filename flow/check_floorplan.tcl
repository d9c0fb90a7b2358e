# Floorplan and scan targets on a placed checkpoint and the flow's settings: utilization, macro
# keep-outs, legality and orientation, pin edges, chains and routing layers
source flow/settings.tcl
set checkpoint $::env(CHECKPOINT)
set failures {}
proc fail {message} { lappend ::failures $message }

read_kit {slow}
read_db $build/$checkpoint
read_sdc constraints/$level.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: cells, taps and macros over the core, held below the routed target
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" $utilization]
if {[info exists routed_utilization] && $utilization >= $routed_utilization} {
  fail [format "utilization %.1f%% is not below the routed target of %.0f%%" $utilization $routed_utilization]
}

# macros: on the manufacturing grid, inside the core, apart, each with rows cut back by its halo
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} { set grid 1 }
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
if {[llength $macros] != $macro_count} { fail "expected $macro_count macros, found [llength $macros]" }
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      fail "$name has a row inside its keep-out ([$row getName])"
      break
    }
  }
}

# macro arrangement and orientation, per level
if {$level eq "amq_slice"} {
  # SRAM columns flush with the west (MY) and east (R0) core edges, pins facing the centre
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {[$box xMin] == [$core xMin]} {
      if {$orient ne "MY"} { fail "$name on the west edge is $orient, not MY" }
    } elseif {[$box xMax] == [$core xMax]} {
      if {$orient ne "R0"} { fail "$name on the east edge is $orient, not R0" }
    } else {
      fail "$name is flush with neither the west nor the east core edge"
    }
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} { fail "$name is not in the north half" }
    set pin_box [[$macro findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set near_side [expr {abs($pin_x - $centre) < abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]
    if {!$near_side} { fail "$name has its pins away from the centre channel" }
  }
} else {
  # slices in one row with one orientation, register files north of them
  set slices [lmap macro $macros { if {[[$macro getMaster] getName] ne "amq_slice"} continue; set macro }]
  set orients [lsort -unique [lmap slice $slices {$slice getOrient}]]
  if {[llength $orients] != 1} { fail "slices differ in orientation: $orients" }
  set rows [lsort -unique [lmap slice $slices {[$slice getBBox] yMin}]]
  if {[llength $rows] != 1} { fail "slices are not in one row" }
  set slice_top [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMax}]]
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "amq_slice" && [[$macro getBBox] yMin] < $slice_top} {
      fail "[$macro getName] is not in the north band"
    }
  }
}

# pins on the planned edges
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} { fail "$name is not placed"; continue }
  set edge [edge_of $bterm]
  set planned ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set planned $side } }
  }
  if {$planned eq ""} { fail "$name has no planned edge" } elseif {$edge ne $planned} { fail "$name is on the $edge edge, planned $planned" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
        fail "$name is above $max_routing_layer"
      }
    }
  }
}

# clock, reset and test pins within 10 um of the middle of their edge
if {[info exists centre_pins]} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    foreach pattern $centre_pins {
      if {![string match $pattern [$bterm getName]]} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 10 * $dbu} { fail "[$bterm getName] is not at the middle of its edge" }
    }
  }
}

# producers in tile order, producer 0 at the west end
set previous -1
for {set producer 0} {$producer < 8} {incr producer} {
  set sum 0
  for {set bit 0} {$bit < 64} {incr bit} {
    set box [[lindex [[$block findBTerm "$producer_bus\[[expr {64 * $producer + $bit}]\]"] getBPins] 0] getBBox]
    incr sum [$box xMin]
  }
  if {$sum / 64 <= $previous} { fail "producer $producer's pins are not east of producer [expr {$producer - 1}]'s" }
  set previous [expr {$sum / 64}]
}

# routing layers of the level
if {$max_routing_layer ne $planned_top_layer} { fail "top routing layer $max_routing_layer, planned $planned_top_layer" }

# scan: trace each chain from its scan_out back to its scan_in through any buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
set on_chain [dict create]
set chain_count 0
foreach {clock chains} $scan_domains {
  set domain [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] { dict set domain [[sta::sta_to_db_inst $cell] getName] 1 }
  foreach port $chains {
    set net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set flops {}
    set reached ""
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$port\]"} { set reached in; break }
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops [$inst getName]
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {$reached ne "in"} { fail "chain $port does not reach scan_in\[$port\] ([llength $flops] flops traced)"; continue }
    incr chain_count
    set flops [lreverse $flops]
    foreach flop $flops {
      dict set on_chain $flop $port
      if {![dict exists $domain $flop]} { fail "chain $port ($clock) holds $flop of another clock" }
    }
    foreach end [list [lindex $flops 0] [lindex $flops end]] {
      if {[string match $synchronizer_first_stage $end]} { fail "chain $port starts or ends on synchronizer stage $end" }
    }
    puts "chain $port ($clock): [llength $flops] flops"
  }
}
set expected [llength [concat {*}[dict values $scan_domains]]]
if {$chain_count != $expected} { fail "$chain_count of $expected chains are stitched" }
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQNx1* $master]} continue
  if {[regexp {^(DFF|SDF)} $master] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
    if {$loose <= 10} { fail "[$inst getName] ($master) is on no chain" }
  }
}
if {$loose > 10} { fail "[expr {$loose - 10}] more flops on no chain" }

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "floorplan and scan: [llength $failures] failures"
  exit 1
}
puts "floorplan and scan: all targets met"
