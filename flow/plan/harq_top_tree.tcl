# Lane clock pins, after the tree builder
# The builder left each lane's clock pin at the end of a long leaf wire,
# with 76 to 240 ps of slew, while the lane's view gives its insertion
# delay for a sharp edge (harq_top/r5). So each pin gets a buffer of its
# own beside it. The builder also reached the lanes' registers about 50 ps
# ahead of the top's at this stage, and 85 ps ahead once routed, which cost
# the paths from the pool into the lanes their setup slack. Delay buffers
# ahead of each pin's buffer bring the lane's registers, at the pin's
# arrival plus the mean insertion delay of the view, to the mean arrival of
# the top's registers at SS.

# Mean insertion delay of the lane at SS, from its view
set channel [open $floorplan(lane_view)/harq_lane_SS.lib]
set view_text [read $channel]
close $channel
set insertion {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $view_text -> value]} {
    error "tree: no $type in the lane's view"
  }
  lappend insertion $value
}
set lane_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "harq_lane" || [string match fakeram* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "tree: no register of the top on clk"
  }
  return [expr {$total / $count}]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# A buffer beside the lane's pin, on the side of the spine
proc place_beside {inst iterm side} {
  lassign [$iterm getAvgXY] found x y
  set height [[$inst getMaster] getHeight]
  if {$side eq "below"} {
    set y [expr {$y - 2 * $height}]
  } else {
    set y [expr {$y + $height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set db [ord::get_db]
set clock_master [$db findMaster $cts(lane_buffer)]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "harq_lane"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set parent [$iterm getNet]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  set side [expr {$y - [$box yMin] < [$box yMax] - $y ? "below" : "above"}]
  set buffer [odb::dbInst_create $block $clock_master clkbuf_[$inst getName]]
  set net [odb::dbNet_create $block clknet_[$inst getName]]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  place_beside $buffer $iterm $side
  lappend lane_pins [list [$inst getName] $buffer $side]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Delay ahead of each pin's buffer
# One buffer at a time, since the first one ahead of a long feed wire takes
# twice the delay of the others. They are legalized together at the end.
set top_mean [top_register_mean]
puts [format "tree: top registers at %.1f ps, lane insertion %.1f ps in the view" $top_mean $lane_insertion]
foreach entry $lane_pins {
  lassign $entry lane buffer side
  set start [expr {[pin_arrival $lane/clk] + $lane_insertion}]
  set input [$buffer findITerm A]
  set step [expr {[pin_arrival [$buffer getName]/Y] - [pin_arrival [$buffer getName]/A]}]
  set count 0
  while {$count < $cts(lane_delay_limit) \
      && $top_mean - ([pin_arrival $lane/clk] + $lane_insertion) > $step / 2} {
    set delay [odb::dbInst_create $block $clock_master delaybuf_${lane}_$count]
    set net [odb::dbNet_create $block clknet_${lane}_delay_$count]
    $net setSigType CLOCK
    set feed [$input getNet]
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input connect $net
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set input [$delay findITerm A]
    estimate_parasitics -placement
    set step [expr {[pin_arrival [$delay getName]/Y] - [pin_arrival [$delay getName]/A]}]
    incr count
  }
  puts [format "tree: %s registers at %.1f ps, %d delay buffers" $lane $start $count]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $lane_pins {
  set lane [lindex $entry 0]
  puts [format "tree: %s registers now at %.1f ps" $lane [expr {[pin_arrival $lane/clk] + $lane_insertion}]]
}
