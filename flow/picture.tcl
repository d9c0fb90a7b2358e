# Picture of the placed level for runs/ (headless, through Qt's offscreen platform). Cells are
# drawn only above a few pixels, hence a fixed resolution rather than a width.
source flow/settings.tcl
load_checkpoint 3_place.odb {}
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  runs/${level}_placed.png
