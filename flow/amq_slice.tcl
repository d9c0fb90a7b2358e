# Slice floorplan and flow settings

# outline: core and margin in um, derived in the plan from the first synthesis
set core_width 76.0
set core_height 193.0
set core_margin 1.08
proc outline {} { list $::core_width $::core_height }

# routing
set min_routing_layer M2
set max_routing_layer M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# segment SRAMs
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
set macro_libs(fakeram_256x64) $nldm/fakeram_256x64.lib
set sram_width 16.72
set sram_height 42.0
set macro_halo 2.0

# power grid
set strap_pitch 2.16

# placement
set place_density 0.60

# repair margins (ps)
set setup_margin 40
set hold_margin 10

# scan: chains by clock, as scan port indices, stitched along bands of this height (um)
set scan_domains {clk {0 1 2 3}}
set scan_band 10.0
set synchronizer_first_stage {*.stage1_reg}

# inputs bounded by set_max_delay instead of an input delay
set asynchronous_inputs {}

# targets that the floorplan check holds the placed slice to
set routed_utilization 53
set planned_top_layer M5
set macro_count 4
set producer_bus ing_msg
set centre_pins {clk rst_n scan_en test_mode scan_in* scan_out*}
set pin_sides {
  bottom {clk rst_n scan_en test_mode scan_in* scan_out* ing_valid* ing_msg* ing_pop*}
  top {fl_* cfg_timeout* evt_*}
}
