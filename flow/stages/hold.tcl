# Hold repair after the tree, at the slow and fast corners
source flow/stages/corners.tcl
ord::set_thread_count $route(threads)

load_stage_corners 7_cts
# The tree is built, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $tech(place_dont_use)
estimate_parasitics -placement
report_worst_slack -min

# Functional mode
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent 20
detailed_placement

# Shift mode
# Scan paths are timed only with scan_en high, so hold on them is repaired in
# the shift constraints, and the functional ones are read back after. Both
# constraint sets hold the scan enable constant, and repair leaves a constant
# net alone, so the enables are freed here to get their buffer trees.
read_constraints shift
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $design(slew_margin) -cap_margin $design(cap_margin)
detailed_placement
estimate_parasitics -placement
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $cts(hold_margin) -allow_setup_violations
detailed_placement
read_constraints
set_propagated_clock [all_clocks]

# SLVT cap and legality
estimate_parasitics -placement
hold_slvt_cap
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing after hold repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_paths $run_dir/7_hold_worst.rpt 5000
report_checks -path_delay min -group_path_count 5 > $run_dir/7_hold_paths.rpt
cell_summary "hold repair"

check_margin cts 7_hold
save_stage 7_hold
