# Picture of the placed or routed level (PICTURE) for runs/, headless through Qt's offscreen
# platform. Cells are drawn only above a few pixels, hence a fixed resolution rather than a width.
source flow/settings.tcl
set picture $::env(PICTURE)
load_checkpoint [dict get {placed 3_place.odb routed 6_final.odb} $picture] {}
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  runs/${level}_$picture.png
