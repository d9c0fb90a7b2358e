# Slice views for the top: one Liberty per corner, each from a session with that corner alone,
# and the abstract LEF. Port drivers stay out, or every arc would carry the clock port's buffer.
source flow/settings.tcl
set corner $::env(CORNER)
set ::skip_port_drivers 1
load_checkpoint 3_place.odb [list $corner]
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
