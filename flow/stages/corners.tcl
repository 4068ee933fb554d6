# Slow and fast corners in one session, for hold repair after the tree
source flow/stages/common.tcl

proc load_stage_corners {name} {
  global tech floorplan level run_dir
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "harq_top"} {
      read_liberty -corner $corner $floorplan(lane_view)/harq_lane_$corner.lib
    }
  }
  read_db $run_dir/$name.odb
}
