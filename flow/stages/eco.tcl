# ECO on the routed database, and the final database, DEF and netlist
#
# Slew, capacitance, setup and hold are repaired on the extracted wires of
# the routed database. Only new, resized and moved cells are legalised, the
# global router gives the changed nets new guides, and the detailed router
# routes the nets that changed.
source flow/stages/corners.tcl
source flow/stages/groute.tcl
source flow/stages/parasitics.tcl
source flow/stages/eco_route.tcl
ord::set_thread_count $route(threads)

load_stage_corners 9_clock
# The tree is built, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $tech(place_dont_use)
set block [ord::get_db_block]

proc eco_report {label} {
  global run_dir
  puts "eco: timing $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators > $run_dir/10_eco_electrical_$label.rpt
  set slews 0
  set channel [open $run_dir/10_eco_electrical_$label.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match *VIOLATED* $line]} {
      incr slews
    }
  }
  close $channel
  puts "eco: $slews slew and capacitance violations $label"
}

# Extracted wires of the clock repair stage
# OpenRCX rewrites the wires that it extracts (review table F12), so this
# session reads the clock repair's extraction of the same wires and keeps
# them for the nets that the repair leaves alone.
foreach corner {SS FF} {
  read_spef -corner $corner $run_dir/9_clock.spef
}
constrain_extracted
eco_report before

set fillers [save_fillers]
set pins_before [net_pins]
set cells_before [cell_places]

# Repair
# The global router starts from the guides that the routed database keeps,
# on the same layers and adjustments as the route stage.
foreach {layer share} $groute(adjustment) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $tech(route_bottom)-$design(signal_top) \
  -clock $tech(clock_bottom)-$design(signal_top)
global_route -start_incremental
# A level may repair with wider margins here than before routing, since the
# changed nets are routed again afterwards: harq_top/r7 left 18 pins over the slew
# limit at SS on the new wires, up to 0.366 ns against 0.32 ns.
set slew_margin [expr {[info exists eco(slew_margin)] ? $eco(slew_margin) : $design(slew_margin)}]
set cap_margin [expr {[info exists eco(cap_margin)] ? $eco(cap_margin) : $design(cap_margin)}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Slow paths to SLVT
swap_to_slvt $eco(setup_margin)

repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent 5
read_constraints shift
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $cts(hold_margin) -allow_setup_violations -max_buffer_percent 5
read_constraints
set_propagated_clock [all_clocks]

set violations [route_changes $cells_before $pins_before $fillers $run_dir/10_eco]
check_antennas -report_file $run_dir/10_eco_antenna.rpt
global_connect

# Routed database, DEF and netlist
# They are written ahead of extraction, because OpenRCX rewrites the wires
# that it extracts: harq_lane/r6's database written after it carried 34,698
# markers of sign-off's routing check, where the router had left none.
write_db $run_dir/10_eco.odb

# SLVT on the new wires
# Routing the block again moved paths by up to 30 ps after the repair
# (harq_lane/r4 and r5). A twin keeps its footprint and pins, so the paths
# still short on the new wires take SLVT without another route. The swaps
# are listed here and made on the database above by the next stage.
annotate_extracted $run_dir/10_eco_after.spef {SS FF}
constrain_extracted
eco_report routed
set ::slvt_swaps {}
if {[worst_slack -max] < $eco(final_margin)} {
  swap_to_slvt $eco(final_margin) [expr {[info exists eco(hold_guard)] && $eco(hold_guard)}]
}
eco_report after
set channel [open $run_dir/10_eco_slvt.txt w]
foreach {name twin} $::slvt_swaps {
  puts $channel "$name $twin"
}
close $channel

# Reports for the run's own record
report_worst_paths $run_dir/10_eco_worst.rpt 5000
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $run_dir/10_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 > $run_dir/10_eco_hold.rpt
cell_summary "after ECO"
if {$violations > 0} {
  puts "eco: $violations router violations left, see 10_eco_drc.rpt"
}
