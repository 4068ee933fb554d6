# Clock nets split where their routed wires are too slow
#
# The tree step times its nets on estimated wires. Routed, the top's level
# nets of harq_top/base of 12-26 came out far slower on the thin layers:
# clknet_5_24_0_clk_regs, 255 um over 14 sinks, gave 454.7 ps of slew at
# SS where the tree step had counted under 45 ps, and 29 clock nets were
# over 60 ps. Each clock net whose slowest sink is over clock_repair(slew)
# on the route stage's extraction gets a clock buffer for each group of its
# slow sinks, and only the changed nets are routed again. A level without
# clock_repair(slew) passes the routed database on unchanged.
source flow/stages/corners.tcl
source flow/stages/groute.tcl
source flow/stages/parasitics.tcl
source flow/stages/eco_route.tcl
ord::set_thread_count $route(threads)

if {![info exists clock_repair(slew)]} {
  file copy -force $run_dir/9_route.odb $run_dir/9_clock.odb
  file copy -force $run_dir/9_route.spef $run_dir/9_clock.spef
  puts "clock_repair: none set for $level, the routed database goes on"
  exit
}

load_stage_corners 9_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $run_dir/9_route.spef
}
constrain_extracted
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Driver place of a net, empty for a net that a port drives
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  return {}
}

# Sinks of every clock net with their place and slowest slew, which is at SS
proc clock_sinks {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "clock_repair: no single timing pin for [[$iterm getInst] getName]"
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y [get_property $pin slew_max]]
    }
    if {[llength $sinks]} {
      lappend nets $net $sinks
    }
  }
  return $nets
}

proc report_clock_slews {label} {
  global clock_repair
  set over 0
  set worst 0.0
  set where ""
  foreach {net sinks} [clock_sinks] {
    set slowest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]
    if {$slowest > $clock_repair(slew)} {
      incr over
    }
    if {$slowest > $worst} {
      set worst $slowest
      set where [$net getName]
    }
  }
  puts [format "clock_repair: %s, %d clock nets over %.1f ps at SS, worst %.1f ps on %s" \
    $label $over $clock_repair(slew) $worst $where]
}

report_clock_slews "before"
puts "clock_repair: timing before"
report_worst_slack -max
report_worst_slack -min

set fillers [save_fillers]
set pins_before [net_pins]
set cells_before [cell_places]
foreach {layer share} $groute(adjustment) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $tech(route_bottom)-$design(signal_top) \
  -clock $tech(clock_bottom)-$design(signal_top)
global_route -start_incremental

# Groups of slow sinks
# The slowest sink left, farthest from the driver first, takes every sink
# within clock_repair(reach) um of it. A buffer stands at the group's
# centre, or halfway to it where the centre is more than clock_repair(span)
# um from the driver, because then the wire to the group is what is slow.
# A chain of buffers at most that far apart was tried on the route of
# harq_top/base of 12-26: 101 buffers in place of 62 left 10 nets over the
# bound as before, and setup and hold came out 6 and 10 ps worse.
set buffer_master [$db findMaster $clock_repair(buffer)]
set reach [expr {$clock_repair(reach) * $micron}]
set span [expr {$clock_repair(span) * $micron}]
set number 0
foreach {net sinks} [clock_sinks] {
  # A port's net keeps the slew that the constraints give the port
  set driver [driver_place $net]
  if {![llength $driver]} {
    continue
  }
  lassign $driver driver_x driver_y
  set slow {}
  foreach sink $sinks {
    lassign $sink iterm x y slew
    if {$slew > $clock_repair(slew)} {
      lappend slow [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  if {![llength $slow]} {
    continue
  }
  set left $sinks
  foreach seed [lsort -real -decreasing -index 3 $slow] {
    lassign $seed seed_iterm seed_x seed_y
    if {[lsearch -exact -index 0 $left $seed_iterm] < 0} {
      continue
    }
    set group {}
    set rest {}
    foreach sink $left {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set left $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $span} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    puts [format "clock_repair: %s, %d of %d sinks behind clock_repair_%d at %.1f %.1f, %.1f um from the driver" \
      [$net getName] [llength $group] [llength $sinks] $number [expr {$x / double($micron)}] \
      [expr {$y / double($micron)}] [expr {$distance / double($micron)}]]
    buffer_chain $net [lmap sink $group {lindex $sink 0}] $buffer_master clock_repair number \
      $driver_x $driver_y $x $y 1
  }
}
puts "clock_repair: $number clock buffers added"

set violations [route_changes $cells_before $pins_before $fillers $run_dir/9_clock]
global_connect
write_db $run_dir/9_clock.odb

annotate_extracted $run_dir/9_clock.spef {SS FF}
constrain_extracted
report_clock_slews "after"
puts "clock_repair: timing after"
report_worst_slack -max
report_worst_slack -min
cell_summary "after clock repair"
if {$violations > 0} {
  puts "clock_repair: $violations router violations left, see 9_clock_drc.rpt"
}
