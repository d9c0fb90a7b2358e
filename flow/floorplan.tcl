# Floorplan: netlist, scan flops, die and core, rows and tracks
source flow/settings.tcl
read_kit
read_verilog $build/1_synth.v
link_design $level

# Every plain flop becomes its scan twin of the same drive and Vt, with SE on the scan enable.
# The twin has two more pins, so odb can't swap the master in place: the scan flop is created
# beside it, takes over its nets and then its name. SI stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_en_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan flops swapped: $swapped"

# die and core
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "" && $found ne "NULL"} { set site_object $found }
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set dbu [$block getDbUnitsPerMicron]
proc snap {value pitch} { expr {round($value * $::dbu / $pitch) * $pitch / double($::dbu)} }
lassign [outline] width height
set core_w [snap $width $site_width]
set core_h [snap $height $row_height]
set margin [snap $core_margin $row_height]
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]

source $platform/openRoad/make_tracks.tcl

save_checkpoint 2_1_floorplan
