# Lane view for the top: abstract LEF and one Liberty corner from the placed lane
source flow/stages/common.tcl

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir
load_stage 6_place $corner

# Constraints without port drivers
# The timing model would count the clock port's driving cell into every arc,
# so the drivers are left out of this session.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

set_wire_parasitics
estimate_parasitics -placement

# Abstract, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/harq_lane.lef
}

# Liberty
# One corner per session, because with several loaded every view takes the
# slow corner's clock-to-output.
write_timing_model -library_name harq_lane_$corner -cell_name harq_lane $view_dir/harq_lane_$corner.lib
