# Picture of a level, at a scale where single cells show
# PICTURE_STAGE names the database (6_place by default, final once routed).
source flow/stages/common.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_place"}]
read_db $run_dir/$stage.odb
save_image -resolution 0.12 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $run_dir/${stage}_full.png
