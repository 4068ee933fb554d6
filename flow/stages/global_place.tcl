# Global placement
source flow/stages/common.tcl

load_stage 4_pdn
read_constraints
set_wire_parasitics
set_dont_use $tech(place_dont_use)

global_placement -density $place(density) -timing_driven -routability_driven \
  -pad_left $place(padding) -pad_right $place(padding)

source flow/stages/stitch.tcl

# Buffers from timing-driven placement join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
cell_summary "global placement"

save_stage 5_global_place
