# Bump feed points of the top for sign-off's drop analysis, as TOML for [power] sources. Each
# rail has bumps 50 um apart, the two rails offset by 25 um in x and y, and every bump feeds the
# M9 straps of its net under its 16 um pad at five points. The SRAM columns on either side of each
# channel between slices get one more bump of each rail.
source flow/settings.tcl
load_checkpoint 2_5_pdn.odb {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad 16.0
set pitch 50.0

# M9 straps by net: {centre_x bottom top}
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set straps($net) [lsort -real -index 0 $straps($net)]
}
set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_h [expr {[[$block getDieArea] yMax] / double($dbu)}]

# the net's strap nearest x
proc strap_at {net x} {
  set best {}
  foreach strap $::straps($net) {
    if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} { set best $strap }
  }
  return $best
}

# Bump centres: VDD from the second VDD strap, VSS 25 um across and up, every pad inside the die.
set bumps(VDD) {}
set bumps(VSS) {}
set first_x [lindex [lindex $straps(VDD) 1] 0]
foreach {net x0 y0} [list VDD $first_x 20.0 VSS [expr {$first_x + $pitch / 2}] 45.0] {
  for {set x $x0} {$x + $pad / 2 <= $die_w} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y + $pad / 2 <= $die_h} {set y [expr {$y + $pitch}]} {
      lappend bumps($net) [list [lindex [strap_at $net $x] 0] $y]
    }
  }
}

# one more bump a rail beside each channel, level with the SRAM columns
set slices [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amq_slice"} continue
  list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}] \
    [expr {[[$inst getBBox] yMax] / double($dbu)}]
}]]
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  set channel [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  set sram_y [expr {[lindex $left 2] - 42.0}]
  lappend bumps(VDD) [list [lindex [strap_at VDD $channel] 0] [expr {$sram_y + 25.0}]]
  lappend bumps(VSS) [list [lindex [strap_at VSS $channel] 0] [expr {$sram_y - 25.0}]]
}

# five points along the strap under each pad, within the strap
set out [open $build/reports/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps($net) {
    lassign $bump x y
    lassign [strap_at $net $x] centre bottom top
    foreach offset {-8 -4 0 4 8} {
      set point_y [expr {min(max($y + $offset, $bottom + 0.1), $top - 0.1)}]
      lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
    }
  }
  puts $out "sources.$net = \[\n  [join [lsort -unique $points] ",\n  "],\n\]"
  puts "$net: [llength $bumps($net)] bumps, [llength [lsort -unique $points]] points"
}
close $out
