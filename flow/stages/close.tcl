# Closing round on the final stage's database
#
# The final stage's repeaters and delay cells move arrivals: on the route of
# harq_top/base of 12-26 a clock buffer in place of a BUFx4f made the
# crossbar's field gate branch earlier, and its lane word registers and the
# gather FIFO entries missed setup by up to 54.9 ps on the stage's own
# extraction. This stage reads that extraction, swaps the cells of short
# paths to SLVT, and only if setup or slews still miss repairs them and
# routes the changed nets again. Its database is the level's final one.
source flow/stages/corners.tcl
source flow/stages/groute.tcl
source flow/stages/parasitics.tcl
source flow/stages/eco_route.tcl
ord::set_thread_count $route(threads)

load_stage_corners 10_fix
set ::clock_tree_built 1
set_wire_parasitics
set_dont_use $tech(place_dont_use)
foreach corner {SS FF} {
  read_spef -corner $corner $run_dir/10_fix.spef
}
constrain_extracted
set block [ord::get_db_block]

proc close_report {label} {
  global run_dir
  puts "close: timing $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators > $run_dir/11_close_electrical_$label.rpt
  set misses 0
  set channel [open $run_dir/11_close_electrical_$label.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match *VIOLATED* $line]} {
      incr misses
    }
  }
  close $channel
  puts "close: $misses slew and capacitance violations $label"
  return $misses
}

close_report before

# SLVT on short paths
# A twin keeps its footprint and pins, so the wires and their extraction
# stay as they are.
set ::slvt_swaps {}
swap_to_slvt $close(setup_margin) 1
set misses [close_report "after SLVT"]

# Repair and route, when SLVT is not enough
set violations 0
if {[worst_slack -max] < 0 || [worst_slack -min] < 0 || $misses > 0} {
  set fillers [save_fillers]
  set pins_before [net_pins]
  set cells_before [cell_places]
  foreach {layer share} $groute(adjustment) {
    set_global_routing_layer_adjustment $layer $share
  }
  set_routing_layers -signal $tech(route_bottom)-$design(signal_top) \
    -clock $tech(clock_bottom)-$design(signal_top)
  global_route -start_incremental
  # repair_design times on estimated wires (EST-0027), so it runs only on a
  # slew or capacitance miss of the extraction
  if {$misses > 0} {
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
  }
  repair_timing -setup -setup_margin $close(setup_margin) -repair_tns 100
  repair_timing -hold -hold_margin $close(hold_margin) -max_buffer_percent 1
  set violations [route_changes $cells_before $pins_before $fillers $run_dir/11_close]
  check_antennas -report_file $run_dir/11_close_antenna.rpt
  global_connect
}
cell_summary "closed"

write_db $run_dir/final.odb
write_def $run_dir/final.def
write_verilog -remove_cells [concat $tech(fillers) $tech(tap_cell)] $run_dir/final.v

# Timing of the final database
annotate_extracted $run_dir/final.spef {SS FF}
constrain_extracted
close_report final
report_worst_paths $run_dir/final_worst.rpt 5000
if {$violations > 0} {
  puts "close: $violations router violations left, see 11_close_drc.rpt"
}
