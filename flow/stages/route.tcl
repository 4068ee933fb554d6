# Detailed route and fill
# The routed database goes to the ECO stage, which writes the final one.
source flow/stages/corners.tcl
source flow/stages/groute.tcl
source flow/stages/parasitics.tcl
ord::set_thread_count $route(threads)

load_stage_corners 8_grt
# The tree is built, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set block [ord::get_db_block]

# Guides again from the saved database
foreach {layer share} $groute(adjustment) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $tech(route_bottom)-$design(signal_top) \
  -clock $tech(clock_bottom)-$design(signal_top)
global_route_bounded $run_dir/9_route_congestion.rpt

# Fill before routing
# Filler and decap cells go in first, so the router sees every row full.
filler_placement $tech(fillers)
global_connect
check_placement -verbose

detailed_route -output_drc $run_dir/9_route_drc.rpt -verbose 1 -droute_end_iter $droute(end_iter)
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed route"

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing and
# is kept so that a LEF with rules would be checked.
check_antennas -report_file $run_dir/9_route_antenna.rpt

# Routed database
global_connect
write_db $run_dir/9_route.odb

# Timing on extracted wires, for the run's own record
annotate_extracted $run_dir/9_route.spef {SS FF}
constrain_extracted
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_paths $run_dir/9_route_worst.rpt 5000
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $run_dir/9_route_paths.rpt
report_checks -path_delay min -group_path_count 5 > $run_dir/9_route_hold.rpt
cell_summary "routed"
if {$violations > 0} {
  puts "route: $violations router violations left, see 9_route_drc.rpt"
}
