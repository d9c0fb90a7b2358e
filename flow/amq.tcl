# Top floorplan and flow settings

# stack: south band, the slice row, north band; west strip, four slices with channels, east strip
set core_margin 2.0
set south_band 35.0
set north_band 45.0
set west_strip 12.0
set east_strip 8.0
set channel 10.0
set slice_lef build/amq_slice/views/amq_slice.lef

# routing: M8 and M9 carry power only
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# hardened slices and staging register files
set macro_lefs [list $slice_lef $platform/lef/fakeregfile_128x64.lef]
set macro_libs(amq_slice) build/amq_slice/views/amq_slice_@corner@.lib
set macro_libs(fakeregfile_128x64) $nldm/fakeregfile_128x64.lib
set regfile_width 8.36
set regfile_height 33.6
set macro_halo 2.0

# power grid; M8 and M9 get the extraction rules' resistance, which the platform leaves out
set strap_pitch 5.4
set bump_pitch 50.0
set power_layer_rc {M8 8.4e-3 M9 8.9e-3}

# placement
set place_density 0.55

# repair margins (ps)
set setup_margin 40
set hold_margin 10

# scan: three core chains and one fabric chain
set scan_domains {clk {16 17 18} hclk {19}}
set scan_band 10.0
set synchronizer_first_stage {*.stage1_reg}

# inputs bounded by set_max_delay instead of an input delay
set asynchronous_inputs {rst_n}

# targets that the floorplan check holds the placed top to
set planned_top_layer M7
set macro_count 8
set producer_bus prod_msg
set pin_sides {
  bottom {prod_*}
  top {egr_* crd_*}
  left {clk hclk rst_n hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq scan_en test_mode scan_in* scan_out*}
}

# Slice outline from its abstract, and the west edge of slice s: the slice pitch is kept on
# the M5 pitch (48 nm) so that every copy's pins sit on the same tracks.
proc slice_width {} {
  set master [[ord::get_db] findMaster amq_slice]
  expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc slice_height {} {
  set master [[ord::get_db] findMaster amq_slice]
  expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc slice_x {slice} {
  set pitch [expr {round(([slice_width] + $::channel) / 0.048) * 0.048}]
  expr {$::west_strip + $slice * $pitch}
}
proc outline {} {
  set width [expr {$::west_strip + 4 * [slice_width] + 3 * $::channel + $::east_strip - 2 * $::core_margin}]
  set height [expr {$::south_band + [slice_height] + $::north_band}]
  list $width $height
}

# clock trees: LVT buffers, as the flops; the trunk to the slices runs this far below their
# south edge (the clock pin is placed at that level) and is repeated at most this far apart (um).
# A repeater costs about 28 ps at the slow corner and 58 um of wire about 6 ps, so the 175 um from
# the clock pin to the root is taken in two steps rather than three.
# A tree net whose loads spread wider than clock_split_span (um, width plus height) gets a second
# driver. A register file's leaf buffer hangs on a tree buffer whose input arrives at least
# clock_regfile_early (ps) before the aim.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 12
set clock_cluster_diameter 24
set trunk_drop 6.0
set trunk_repeat 90.0
set trunk_buffer BUFx16f_ASAP7_75t_L
set clock_split_span 60.0
# A register or clock gate whose clock pin lies more than clock_far_sink (um) from its net's driver
# gets a leaf buffer beside it (flow/cts_amq.tcl, far_sinks).
set clock_far_sink 35.0
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_regfile_early 60.0
set clock_root_step 22
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 18

# Routed minus tree-stage arrival (ps, slow corner) at the slice pins and in each band of the top's
# flops, by which the tree stage aims each band. Attempt 2 (see Top clock tree), extracted against
# the tree stage's placement estimate, gave +55.8 at the slice pins, -12.2 in the north band and
# +18.4 in the south band (ingress +16.8, broadcast register B +23.5). Of the slice pins' figure,
# +21.3 lay on the trunk ahead of the root, which the bands share, and +34.5 behind it, over four
# stages and 123 um of wire. The trunk now has one stage fewer but keeps the default width, so the
# whole +55.8 is kept.
# The west strip had no flops and takes the south band's figure, since it is fed the same way.
set clock_route_correction(slice) 56
set clock_route_correction(north) -12
set clock_route_correction(south) 18
set clock_route_correction(west) 18

# After routing, a register group behind a delay chain whose mean arrival (slow corner, extracted)
# lies more than this (ps) from the median of the top's clk registers gets whole stages taken out
# of its chain or added (flow/clock_rebalance.tcl). Sign-off's port register skew allows 5% of the
# period (46.3 ps) from the mean; a stage is about 19.5 ps routed.
set clock_rebalance_window 20

# tree nets wider than this (um, width plus height) above the leaves are routed with double spacing
set clock_ndr_span 20.0

# Extra hold margin (ps) for the top's repair of paths into the slices, on top of hold_margin, at the
# tree stage and after global routing. Global routes put the north band's flops 28 ps later at the
# fast corner than extraction did and the slice pins 6 ps earlier: in attempt 2 (see Top clock
# tree) the worst path into a slice, from the north band, had 19.2 ps of hold slack on global
# routes and -20.1 ps extracted, and the worst from the south band 26.1 and 0.6 ps.
set clock_slice_hold_margin 20
set clock_slice_hold_margin_routed 40
set clock_hold_uncertainty 8

# clock tree targets (ps): insertion from the top pin to every sink, slice flops included, and
# skew across the hierarchy, at each corner; the slew at every clock pin at the typical corner
set clock_targets(clk) {595 100}
set clock_targets(hclk) {595 100}
set clock_slew_limit(typical) 60

# The routed view of a slice at one corner, as text
proc block_view {master corner} {
  set view [open build/$master/views/${master}_$corner.lib]
  set text [read $view]
  close $view
  return $text
}

# A slice's latest internal insertion (ps) at a corner, from its routed timing view.
proc block_clock_latency {master corner} {
  if {$master ne "amq_slice"} { return 0.0 }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [block_view $master $corner] -> latency]} {
    error "no clock tree latency in the slice's $corner view"
  }
  return $latency
}

# Earliest and latest arrival (ps) of a slice's own flops behind its clock pin, late-derated as
# the top times them. The view gives the earliest at the early derate and the latest with none;
# scaled by 1.05/0.95 and 1.05, they matched the slice timed alone within 1 ps at an ideal edge.
proc block_clock_spread {master corner} {
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [block_view $master $corner] -> first]} {
    error "no clock tree latency in the slice's $corner view"
  }
  list [expr {$first * 1.05 / 0.95}] [expr {[block_clock_latency $master $corner] * 1.05}]
}

set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Hold is repaired at the typical corner too after global routing: the top missed hold by 5.3 ps
# at TT into the slices when only the slow and fast corners were repaired.
set repair_corners {slow fast typical}

# After the repair on extracted parasitics, a net still over this slew (ps) gets a buffer at its
# driver. The top has many long nets just under the 320 ps limit that need none.
set signal_slew_reroute 315

# global route: capacity held back on M2 to M7
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# The top's own steps in the repair after routing (flow/post_route_amq.tcl).
set post_route_script flow/post_route_amq.tcl
