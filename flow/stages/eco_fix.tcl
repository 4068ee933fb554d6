# Last slew, capacitance and hold misses of the ECO, mended on the routed
# database
#
# The ECO repairs slews and hold before it routes the block again, and the
# new wires can leave a few nets over the limit (harq_top/r8: two pool
# register nets of 40 fF at 0.392 ns against 0.32 ns at SS) or a few hold
# misses. Each such net gets a repeater halfway between its driver and its
# loads, each hold endpoint a delay cell in front of it, and only the
# changed nets are routed again. The misses are read from the ECO's report on its last
# extraction, because OpenRCX rewrites the wires that it extracts (review
# table F12) and this session must route on the wires as written.
source flow/stages/corners.tcl
source flow/stages/groute.tcl
source flow/stages/eco_route.tcl
source flow/stages/parasitics.tcl
ord::set_thread_count $route(threads)

load_stage_corners 10_slvt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set block [ord::get_db_block]
set db [ord::get_db]

# A pin by the timer's name; the database keeps the escapes
proc db_iterm {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set instance [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
  }
  if {$inst eq "NULL"} {
    error "eco_fix: no instance $instance"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_fix: no pin $pin"
  }
  return $iterm
}

# Misses of the ECO's last report
# Lines read "pin limit value slack (VIOLATED)"; a pin is a load or a driver
# of the net that misses.
set report $run_dir/10_eco_electrical_after.rpt
if {![file exists $report]} {
  error "eco_fix: no report $report"
}
set nets [dict create]
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
    error "eco_fix: cannot read '$line'"
  }
  set net [[db_iterm $pin] getNet]
  dict set nets [$net getName] $net
}
close $channel
puts "eco_fix: [dict size $nets] nets over the slew or capacitance limit"

# Hold misses of the last route
# The ECO's hold repair comes before it routes the block again, with the
# clock nets, so the new wires can leave a few hold misses (harq_top/r9:
# -14.6 ps at FF on a scan hop). With eco(hold_cell), each endpoint under
# zero on the ECO's last extraction gets that cell in front of it, and more
# of them in a chain until the endpoint is timed at eco_fix(hold_target) or
# better (below, Delay cells).
set hold_pins {}
set hold_names {}
if {[info exists eco(hold_cell)] && !([info exists ::env(ECO_FIX_REPEATERS)] && !$::env(ECO_FIX_REPEATERS))} {
  foreach corner {SS FF} {
    read_spef -corner $corner $run_dir/10_eco_after.spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    if {[string first / $pin] < 0} {
      error "eco_fix: hold miss at port $pin"
    }
    lappend hold_pins $pin [get_property $end slack]
  }
  foreach {pin slack} $hold_pins {
    puts [format "eco_fix: hold %.1f ps at %s" $slack $pin]
  }
  set hold_names [lmap {pin slack} $hold_pins {set pin}]
  set hold_pins [lmap {pin slack} $hold_pins {db_iterm $pin}]
  puts "eco_fix: [llength $hold_pins] hold endpoints under zero"
}

# A level without eco(repeater) keeps its misses, and so does a second
# session with ECO_FIX_REPEATERS=0, which make starts when the repair route
# of the first one fails
if {[info exists ::env(ECO_FIX_REPEATERS)] && !$::env(ECO_FIX_REPEATERS)} {
  unset -nocomplain eco(repeater)
  puts "eco_fix: the repair route failed in the first session, the misses stay"
}
if {[dict size $nets] > 0 && ![info exists eco(repeater)]} {
  puts "eco_fix: no repeater set for $level, the misses stay"
}
# Router markers that the ECO's route left
# A detailed route that met DRT-1231 and called the router again in the
# same session can stop with markers that it no longer works on: in
# harq_top/base of 12-24 the second call ended at 510 markers, its last
# nine passes taking no time, and a route in a new session on the same
# wires took them to 0. This session routes again whenever the ECO's report
# lists a marker, with or without misses to mend.
set report $run_dir/10_eco_drc.rpt
if {![file exists $report]} {
  error "eco_fix: no report $report"
}
set eco_markers 0
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr eco_markers
  }
}
close $channel
puts "eco_fix: $eco_markers router markers left by the ECO's route"
set routed 0

if {([dict size $nets] > 0 || [llength $hold_pins] > 0) && [info exists eco(repeater)]} {
  set routed 1
  set fillers [save_fillers]
  global_route -start_incremental

  # Repeaters
  # A clock net takes the clock buffer: a BUFx4f on the feed of the
  # crossbar's field gate 1 in harq_top/base of 12-26 added 48 ps and 80 ps
  # of slew inside that branch, and its registers came 84 ps after the mean
  # of the port registers. With eco(repeater_span), a long net gets a chain
  # of repeaters no more than that apart: one halfway left two lane word
  # registers of the crossbar at 406.8 ps of slew.
  set repeater [$db findMaster $eco(repeater)]
  set clock_repeater [$db findMaster $tech(clock_root_buffer)]
  set changed {}
  set number 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      error "eco_fix: net $name has no driver or no load"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set count 1
    if {[info exists eco(repeater_span)]} {
      set count [expr {max(1, int(ceil(double($distance) / ($eco(repeater_span) * [$block getDbUnitsPerMicron]))) - 1)}]
    }
    # The chain ends one step short of the loads
    set end_x [expr {$driver_x + ($x - $driver_x) * $count / ($count + 1)}]
    set end_y [expr {$driver_y + ($y - $driver_y) * $count / ($count + 1)}]
    set first $number
    foreach changed_net [buffer_chain $net $loads [expr {[$net getSigType] eq "CLOCK" ? $clock_repeater : $repeater}] \
        eco_repeater number $driver_x $driver_y $end_x $end_y $count] {
      if {$changed_net ni $changed} {
        lappend changed $changed_net
      }
    }
    puts [format "eco_fix: %s, %d loads %.1f um from the driver, repeaters eco_repeater_%d to _%d" \
      $name [llength $loads] [expr {$distance / double([$block getDbUnitsPerMicron])}] $first [expr {$number - 1}]]
  }
  # Delay cells
  # One cell in front of a hold endpoint gains less than its own delay,
  # because the driver before it then sees only the cell's input instead of
  # the endpoint's: in harq_top/base of 12-24 a BUFx2 of 27.3 ps in front of
  # the pool's bank 2 SRAM data pin took its hold slack at FF from -27.67 ps
  # to -13.0 ps in sign-off. So the endpoints are timed again after each
  # round, and those still under eco_fix(hold_target) take one more cell, at
  # most eco_fix(hold_cells) in all. The old net keeps its extracted wire up to
  # the cells, which stand at the endpoint, and the cells' own nets are
  # timed without wire, which gives them less delay than they will have.
  # An endpoint whose setup slack falls under eco(setup_margin) takes no
  # further cell.
  set hold_count [dict create]
  for {set round 1} {$round <= $eco_fix(hold_cells)} {incr round} {
    set short {}
    foreach name $hold_names iterm $hold_pins {
      if {$round > 1} {
        # A search frees the paths of the one before, so each slack is
        # read before the next search
        set path [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
        if {![llength $path]} {
          error "eco_fix: no hold path to $name"
        }
        set slack [get_property $path slack]
        set path [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
        if {![llength $path]} {
          error "eco_fix: no setup path to $name"
        }
        set setup [get_property $path slack]
        puts [format "eco_fix: round %d, hold %.1f ps, setup %.1f ps at %s after %d cells" \
          $round $slack $setup $name [dict get $hold_count $name]]
        if {$slack >= $eco_fix(hold_target)} {
          continue
        }
        if {$setup < $eco(setup_margin)} {
          puts "eco_fix: $name keeps its hold miss, its setup slack is under $eco(setup_margin) ps"
          continue
        }
      }
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set buffer [odb::dbInst_create $block [$db findMaster $eco(hold_cell)] eco_repeater_hold_$number]
      set output [odb::dbNet_create $block eco_repeater_net_$number]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$net ni $changed} {
        lappend changed $net
      }
      lappend changed $output
      dict incr hold_count $name
      lappend short $name
      incr number
    }
    if {![llength $short]} {
      break
    }
  }
  foreach name $hold_names {
    set path [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} {
      error "eco_fix: no hold path to $name"
    }
    set slack [get_property $path slack]
    puts [format "eco_fix: %s, %d delay cells, hold %.1f ps before the route" $name [dict get $hold_count $name] $slack]
    if {$slack < $eco_fix(hold_target)} {
      puts "eco_fix: $name stays under the hold target of $eco_fix(hold_target) ps"
    }
  }
  global_connect

  # Legalise the repeaters alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_repeater_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the changed nets again, with the small nets beside the repeaters
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match eco_repeater_* [$inst getName]]} {
      lappend boxes [inst_box $inst]
    }
  }
  set neighbours 0
  foreach net [neighbour_nets $boxes] {
    if {$net ni $changed} {
      lappend changed $net
      incr neighbours
    }
  }
  puts "eco_fix: $neighbours nets of neighbouring cells routed again"
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route_end $run_dir/10_fix_congestion.rpt
  lassign [restore_fillers $fillers $boxes {}] restored added
  puts "eco_fix: [llength $fillers] fillers taken out, $restored put back, $added small ones in the gaps"
  global_connect
  check_placement -verbose
  route_eco $run_dir/10_fix_drc.rpt $run_dir/10_fix_route.txt
  set violations [detailed_route_num_drvs]
  puts "eco_fix: $violations violations after detailed route"
  check_antennas -report_file $run_dir/10_fix_antenna.rpt
  global_connect
  if {$violations > 0} {
    puts "eco_fix: $violations router violations left, see 10_fix_drc.rpt"
  }
}
if {!$routed && $eco_markers > 0} {
  route_eco $run_dir/10_fix_drc.rpt $run_dir/10_fix_route.txt
  set violations [detailed_route_num_drvs]
  puts "eco_fix: $violations violations after detailed route of the ECO's markers"
  check_antennas -report_file $run_dir/10_fix_antenna.rpt
  global_connect
}
cell_summary "final"

# A level with a closing round writes this database as 10_fix for it
set output [expr {[info exists close(setup_margin)] ? "10_fix" : "final"}]
write_db $run_dir/$output.odb
write_def $run_dir/$output.def
write_verilog -remove_cells [concat $tech(fillers) $tech(tap_cell)] $run_dir/$output.v

# Timing of the database
# Its extraction comes after the database is written, because OpenRCX
# rewrites the wires that it extracts.
annotate_extracted $run_dir/$output.spef {SS FF}
constrain_extracted
puts "eco_fix: timing $output"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $run_dir/${output}_electrical.rpt
report_worst_paths $run_dir/${output}_worst.rpt 5000
