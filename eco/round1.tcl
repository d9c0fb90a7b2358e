# First timing ECO round at 888.9 ps, on the routed and filled base database: the base's repair on
# extracted parasitics with setup repaired by threshold-voltage swaps alone, which keep every
# cell's footprint and pins. Slew and hold do not depend on the period and are left as the base
# has them. Fill is removed first and placed again by the fill stage.
#
# A trial that also sized cells (74 up, 208 swaps, 211 nets cleared) stopped in the detailed route
# on a net left open beside a moved cell (checkConnectivity) and crashed.
if {![info exists ::env(START)]} { set ::env(START) 6_0_base.odb }
if {![info exists ::env(RESULT)]} { set ::env(RESULT) 6_0_round1 }
set eco_round 1
set eco_moves {-sequence vt_swap -skip_last_gasp -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_size_down}

# Hold delay cells keep their masters. The speed swap turned HB4xp67, which has no SLVT flavour,
# into BUFx4 SLVT buffers, whose pins differ: the base script puts such swaps back, but the first
# swap had already cleared the wires of their nets, and on the top, where nothing else was routed
# again, 17 nets were left open. A faster hold cell also gives back the hold it was put in for.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  set hold_cells [get_cells -hierarchical -filter "ref_name =~ HB*"]
  puts "hold delay cells kept as they are: [llength $hold_cells]"
  set_dont_touch $hold_cells
  eco_repair_timing {*}$args
  unset_dont_touch $hold_cells
}
source flow/post_route.tcl
