# Hand-off views of a level from its final database
source flow/stages/common.tcl

set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
if {$step ni {layout model sdc}} {
  error "handoff: unknown step $step"
}
set database $run_dir/final.odb
if {![file exists $database]} {
  error "handoff: no $database"
}

# Abstract, netlists and SPEF
# The netlists are written before the extraction, which rewrites the wires.
# ASAP7 ships one rules file with one model, so the extraction is the same
# at every corner, as in sign-off, and is written once under each corner's
# name.
if {$step eq "layout"} {
  load_stage final SS

  if {$level eq "harq_top"} {
    write_abstract_lef -bloat_occupied_layers $out/harq_top.lef
  }

  set removed [concat $tech(fillers) $tech(tap_cell)]
  write_verilog -remove_cells $removed $out/$level.v
  write_verilog -include_pwr_gnd -remove_cells $removed $out/${level}_power.v

  extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
  write_spef $out/${level}_SS.spef
  file copy -force $out/${level}_SS.spef $out/${level}_TT.spef
  file copy -force $out/${level}_SS.spef $out/${level}_FF.spef
}

# Timing model of one corner
# One corner per session, because with several loaded every model takes the
# slow corner's clock-to-output. The constraints are read without port
# drivers, since the model would count the clock port's driving cell into
# every arc, and before the SPEF, in the same order as the lane's view
# (review table F14).
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  load_stage final $corner
  set ::clock_tree_built 1
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $out/${level}_$corner.spef
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
}

# Resolved SDC of one mode
# Read on the extracted wires of every corner, so that each port budget's
# reference register is the one nearest the mean at all three.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "harq_top"} {
      read_liberty -corner $corner $floorplan(lane_view)/harq_lane_$corner.lib
    }
  }
  read_db $database
  foreach corner {SS TT FF} {
    read_spef -corner $corner $out/${level}_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${level}_$mode.sdc
}
