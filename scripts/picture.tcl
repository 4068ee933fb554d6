# Picture of a placed level, at a scale where single cells show
source flow/stages/common.tcl

read_db $run_dir/6_place.odb
save_image -resolution 0.12 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $run_dir/6_place_full.png
