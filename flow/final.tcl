# Final database and DEF; the GDS is streamed from the DEF by KLayout in the next step
source flow/settings.tcl
load_checkpoint 6_1_fill.odb {}

save_checkpoint 6_final
write_def $build/6_final.def
