# The top's own steps in the repair after routing, sourced by flow/post_route.tcl (not in an ECO
# round) after its first global route. Clean build 6 laid the top out with the stage as the slice
# runs it and left two misses that this file answers:
# - clock pin slew at the typical corner: 69.1 ps on three register clock pins of the ingress
#   band (limit 60) and 105.6 ps at the clock pin of the broadcast clock gate of ingress 3, after
#   the stage had routed the slow clock nets again;
# - flat timing: hold -3.9 ps at the slow corner from scan_in[16] into ingress 0, where the top's
#   own sign-off met hold on every path.

# Slow clock nets (a sink over clock_slew_reroute at the slowest corner loaded) get a driver one
# size up, besides being routed again: routing alone does not bound their slew. The buffers at the
# slice clock pins stay as they are, since they set the slices' arrival. A clock gate keeps its
# function.
set clock_upsize_steps {
  BUFx2 BUFx4
  BUFx4 BUFx8
  BUFx8 BUFx12f
  BUFx12f BUFx16f
  ICGx1 ICGx2
  ICGx2 ICGx3
  ICGx3 ICGx4
}
proc post_route_clock_hook {slow_clock_nets} {
  global clock_upsize_steps
  set db [ord::get_db]
  set resized 0
  dict for {name net} $slow_clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set slice_pin 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "amq_slice"} { set slice_pin 1 }
    }
    if {$slice_pin} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} continue
    if {![dict exists $clock_upsize_steps $kind$size]} continue
    set bigger [$db findMaster [dict get $clock_upsize_steps $kind$size]_ASAP7_75t_$vt]
    if {$bigger eq "NULL"} continue
    $inst swapMaster $bigger
    puts "slow clock net $name: driver [$inst getName] $master -> [$bigger getName]"
    incr resized
  }
  puts "slow clock nets: [dict size $slow_clock_nets], drivers one size up: $resized"
  # as after the clock rebalance: every net estimated, then the extraction read back, which still
  # holds the wires of every net
  if {$resized} {
    global spef corners
    estimate_parasitics -placement
    foreach corner $corners { read_spef -corner $corner $spef }
  }
}

# The stage's global route keeps the clock nets as clock nets, so that a clock net above the
# leaves that is routed again stays on the clock layers (M4 and up) as in the first route; they
# are signal nets for the detailed route only (see flow/post_route.tcl).
set post_route_clock_layers 1

# Hold at the core inputs is mended with input_hold_extra ps more than the budget asks (the
# constraints read it while the repair runs). Flat timing counts the input budgets from the
# register nearest the mean arrival over both levels' registers, which lies earlier than the
# top's own: clean build 6 missed hold by 3.9 ps there on a path that the top's sign-off met.
set input_hold_margin 15
proc post_route_hold_begin {} {
  global level input_hold_margin
  set ::input_hold_extra $input_hold_margin
  uplevel #0 [list read_sdc constraints/$level.sdc]
  puts "hold repair at the core inputs with $input_hold_margin ps more"
}
proc post_route_hold_end {} {
  global level
  unset ::input_hold_extra
  uplevel #0 [list read_sdc constraints/$level.sdc]
}
