# Slices in one row as macros, register file of lane s in the north band above slice s
source flow/settings.tcl
load_checkpoint 2_2_io.odb {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_y [expr {[$core yMin] / double($dbu) + $south_band}]
set slice_top [expr {$row_y + [slice_height]}]

set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amq_slice"} continue
  $inst getName
}]]
set regfiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
if {[llength $slices] != 4 || [llength $regfiles] != 4} {
  error "expected four slices and four register files, found [llength $slices] and [llength $regfiles]"
}

# Every slice has the same orientation, so its clock pin sits at the same point of each.
foreach slice $slices index {0 1 2 3} {
  place_macro -macro_name $slice -location [list [slice_x $index] $row_y] -orientation R0 -exact
}

# Register files are centred over their slice, a little above it, on the M4 pitch.
set regfile_y [expr {ceil(($slice_top + 4.0) / 0.048) * 0.048}]
foreach regfile $regfiles index {0 1 2 3} {
  set x [expr {round(([slice_x $index] + ([slice_width] - $regfile_width) / 2) / 0.048) * 0.048}]
  place_macro -macro_name $regfile -location [list $x $regfile_y] -orientation R0 -exact
}

save_checkpoint 2_3_macros
