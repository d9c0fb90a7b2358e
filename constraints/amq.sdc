# amq constraints, in ps and fF. SIGNOFF_MODE selects func or shift; the flow's own runs (no
# SIGNOFF_MODE) use the functional constraints.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {![info exists clk_period]} {
  set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 925.9}]
}
set hclk_period 2500.0
set shift_period 10000.0
if {$sdc_mode eq "shift"} {
  set clk_period_now $shift_period
  set hclk_period_now $shift_period
} else {
  set clk_period_now $clk_period
  set hclk_period_now $hclk_period
}

# core and fabric clocks, asynchronous to each other (crossings below)
create_clock -name clk -period $clk_period_now [get_ports clk]
create_clock -name hclk -period $hclk_period_now [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation; the register files have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test pins are held in each mode: scan_en opens the clock gates and selects SI,
# test_mode takes the resets from the pin. SI keeps its setup and hold checks with scan_en at 0,
# so functional repair also mends the chains' hold.
if {$sdc_mode eq "shift"} {
  # shift: clock gates open and SI selected, resets straight from the pin
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional: clock gates follow their enables, resets come through the synchronizer
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_load 5 [all_outputs]
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# The budgets below hold at sign-off. The flow's hold repair after routing sets input_hold_extra
# (ps) to mend the core inputs' hold as if their data came that much earlier (flow/amq.tcl).
set core_in_min [expr {[info exists ::input_hold_extra] ? -$::input_hold_extra : 0}]

# producers, south edge: 50% in and out
set producer_in [get_ports {prod_valid[*] prod_msg[*]}]
set producer_out [get_ports {prod_ready[*] prod_busy[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $clk_period_now}] $producer_in
set_input_delay {*}$core_outside -min $core_in_min $producer_in
set_output_delay {*}$core_outside -max [expr {0.50 * $clk_period_now}] $producer_out
set_output_delay {*}$core_outside -min 0 $producer_out

# egress, north edge: 40%
set egress [get_ports {egr_valid egr_hdr[*] egr_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period_now}] $egress
set_output_delay {*}$core_outside -min 0 $egress

# credit return, north centre: 45% in, crd_ready 40% out
set credit_in [get_ports {crd_valid crd_dest[*] crd_count[*]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $clk_period_now}] $credit_in
set_input_delay {*}$core_outside -min $core_in_min $credit_in
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period_now}] [get_ports crd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports crd_ready]

# AHB-Lite and interrupt, west edge: 45% of hclk. hresetn is a synchronous hclk input, so its
# recovery and removal are ordinary setup and hold here.
set fabric_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set fabric_out [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric_outside -max [expr {0.45 * $hclk_period_now}] $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$fabric_outside -max [expr {0.45 * $hclk_period_now}] $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out

# scan, west edge: 40% of the period in every mode (4 ns in shift). Chains 0 to 18 run on clk,
# chain 19 on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.40 * $clk_period_now}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min $core_in_min [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period_now}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max [expr {0.40 * $hclk_period_now}] [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_outside -max [expr {0.40 * $hclk_period_now}] [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[19]}]

# In func, scan_en is held at 0, so every scan flop takes D: a scan_in edge reaches no register
# and scan_out carries no functional data. The scan pins' setup is left out there (their hold
# stays), since the wires from the west edge to the far slices take a quarter of the period.
# The scan check proves the structure on the netlists: scan_in reaches only SI pins, scan_out
# only a chain's last flop, and scan_en every SE pin, each through buffers alone.
if {$sdc_mode eq "func"} {
  # scan inputs: no functional capture, see above
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # scan outputs: no functional data, see above
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# The core reset is asserted asynchronously at the reset synchronizer and, with test_mode high,
# reaches the core registers through the test mux. It keeps a bound of one clk period from the pin.
set_max_delay -ignore_clock_latency $clk_period_now -from [get_ports rst_n]
# No hold check on the core reset: the synchronizer releases it in step with clk.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk end on the first stage (register stage1) of an amq_sync2
# synchronizer, or on the core copy of the TIMEOUT word, which is loaded while the fabric holds
# the word still. Each keeps a bound of one clk period between the registers, well inside the
# two cycles that a request takes through its synchronizer, and none has a hold check, because
# the capture does not depend on which edge sees the change. The first stages are split by the
# clock that captures them, so that a reset path inside one domain keeps its own checks.
set fabric_data [dict create]
foreach pin [all_registers -clock hclk -data_pins] {
  dict set fabric_data [get_full_name $pin] 1
}
set core_first_stages {}
set fabric_first_stages {}
foreach pin [get_pins {*.stage1_reg/D}] {
  if {[dict exists $fabric_data [get_full_name $pin]]} {
    lappend fabric_first_stages $pin
  } else {
    lappend core_first_stages $pin
  }
}
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set timeout_hold [get_cells {u_timeout_cdc.hold*_reg}]
# fabric to core synchronizers
set_max_delay -ignore_clock_latency $clk_period_now -from $fabric_registers -to $core_first_stages
set_false_path -hold -from $fabric_registers -to $core_first_stages
# core to fabric synchronizers
set_max_delay -ignore_clock_latency $clk_period_now -from $core_registers -to $fabric_first_stages
set_false_path -hold -from $core_registers -to $fabric_first_stages
# held TIMEOUT word into the core copy
set_max_delay -ignore_clock_latency $clk_period_now -from $timeout_hold -to [get_clocks clk]
set_false_path -hold -from $timeout_hold -to [get_clocks clk]
