# CI check of the constraints and the supply on a placed checkpoint: every mode's SDC must name
# only objects that exist, leave no endpoint unconstrained, and every supply pin must be on its net.
source flow/settings.tcl
set checkpoint $::env(CHECKPOINT)
set failures {}

read_kit {slow}
read_db $build/$checkpoint
set_dont_use $dont_use_cells

# Each mode is read in its own copy of the timer, and everything it prints is kept.
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  sta::clear_sta
  utl::redirectStringBegin
  read_sdc constraints/$level.sdc
  set sdc_log [utl::redirectStringEnd]
  foreach line [split $sdc_log \n] {
    if {[regexp {WARNING STA|Warning|ERROR} $line]} { lappend failures "$mode sdc: $line" }
  }
  # OpenSTA passes no clock through an ICG whose SE is held at 1, so in shift the gated
  # registers look unclocked here; sign-off times them, and this check leaves them out there.
  set checks {}
  if {$mode eq "shift"} { set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks} }
  utl::redirectStringBegin
  check_setup -verbose {*}$checks
  set setup_log [utl::redirectStringEnd]
  # An asynchronous input has a bound instead of an input delay, so it may be listed as missing one.
  set section ""
  foreach line [split [string trim $setup_log] \n] {
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match Warning:* $item]} { set section $item; continue }
    if {[string match "*missing set_input_delay*" $section] && $item in $asynchronous_inputs} continue
    lappend failures "$mode check_setup: $section $item"
  }
  puts "mode $mode: [llength $failures] findings so far"
}

# supply pins
set block [ord::get_db_block]
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
    }
  }
}
if {$open_supply > 10} { lappend failures "supply: [expr {$open_supply - 10}] more open supply pins" }
# Before detailed placement the cells are off their rows, so only the grid's own shapes are checked.
set grid_checks {}
if {![string match 3_3* $checkpoint] && ![string match 3_place* $checkpoint]} { set grid_checks -floorplanning }
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set status [catch {check_power_grid -net $net {*}$grid_checks} message]
  set grid_log [utl::redirectStringEnd]
  if {$status} { lappend failures "grid $net: $message" }
  foreach line [split $grid_log \n] {
    if {[regexp {WARNING|ERROR} $line]} { lappend failures "grid $net: $line" }
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "constraints and supply: [llength $failures] failures"
  exit 1
}
puts "constraints and supply: clean in modes func and shift"
