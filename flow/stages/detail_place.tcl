# Detailed placement with timing repair
source flow/stages/common.tcl

load_stage 5_global_place
read_constraints
set_wire_parasitics
set_dont_use $tech(place_dont_use)
set block [ord::get_db_block]
estimate_parasitics -placement

# Port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $tech(port_buffer)
repair_design -slew_margin $design(slew_margin) -cap_margin $design(cap_margin)
detailed_placement
estimate_parasitics -placement

# Setup repair, up to the stage margin
# The flow may use SLVT here, and is held to the cap just below.
repair_timing -setup -setup_margin [lindex $stage_margin(place) 0] -repair_tns 100
estimate_parasitics -placement
swap_to_slvt [lindex $stage_margin(place) 0] 0 placement
detailed_placement

# SLVT cap
estimate_parasitics -placement
hold_slvt_cap

# Legality
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Placed timing at SS
# Scan flops, clock gates, derates and uncertainty are in. Clocks are still
# ideal, so this is the figure the tree must keep.
report_worst_slack -max
report_tns
report_worst_paths $run_dir/6_place_worst.rpt 5000
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $run_dir/6_place_paths.rpt
report_design_area
cell_summary "placed"

check_margin place 6_place
save_stage 6_place
