# Trial global route of the placed floorplan, for congestion
source flow/stages/common.tcl

load_stage 5_global_place
read_constraints
set_wire_parasitics
set_global_routing_layer_adjustment $tech(route_bottom)-$design(signal_top) 0.25
set_routing_layers -signal $tech(route_bottom)-$design(signal_top) \
  -clock $tech(clock_bottom)-$design(signal_top)

global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $run_dir/5_route_trial_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
