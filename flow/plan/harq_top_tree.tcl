# Top's own tree step, after the tree builder
# The lanes' clock pins were kept off the builder (cts(detach_masters)), so
# that it balanced the clock gates' branches against the free registers
# alone; with the lanes on it, it built a macro tree and put fourteen delay
# buffers ahead of every register (harq_top/r7, review table F13). This step
#  1. moves a clock gate's clock pin up the tree where the registers behind
#     it come more than cts(gate_tolerance) after the free ones;
#  2. feeds each lane pin from a tap on the register tree, with a buffer
#     beside the pin, and delay buffers or a higher tap until the lane's
#     registers (pin plus the view's insertion delay) meet the top's.
# Arrivals are placement estimates at SS. The lanes are balanced on arrivals
# scaled to extraction, because the view's insertion delay is an extracted
# figure. With the unit RC fitted, the estimate still put harq_top/r8's
# registers 10% and its lane pins 24% later than OpenRCX, so the scales come
# from the same fit (make fit-layer-rc), one for the tree and one for the
# long feeds to the lane pins.
source flow/tech/clock_arrival_fit.tcl
set clock_scale $tech(fit,clock_scale,harq_top)
set pin_scale $tech(fit,lane_pin_scale,harq_top)

set block [ord::get_db_block]
set db [ord::get_db]

# The lane pins, back on the port's net after the builder, come off it until
# step 2, so that their load does not slow the whole tree meanwhile.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "harq_lane"} {
    [$inst findITerm clk] disconnect
  }
}
estimate_parasitics -placement

# An odb name carries its escapes, so it finds the one STA pin as it is
proc sta_pin {iterm} {
  set pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pins] != 1} {
    error "tree: no single timing pin for [[$iterm getInst] getName]"
  }
  return $pins
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  global tech
  return [expr {[lsearch -exact $tech(clock_buffers) [[$inst getMaster] getName]] >= 0}]
}

# Registers behind each clock net: flops whose clock pin a net drives,
# directly or through the builder's buffers
proc registers_below {net {depth 0}} {
  global tech
  set found {}
  if {$depth > 30} {
    error "tree: clock net [$net getName] is deeper than 30 levels"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_buffer $inst] || [$master getName] eq $tech(clock_gate)} {
      set output [$inst findITerm [expr {[$master getName] eq $tech(clock_gate) ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[registers_below [$output getNet] [expr {$depth + 1}]]
      }
    } elseif {[$master isSequential] && [$master getType] eq "CORE" && [$iterm isClocked]} {
      lappend found $iterm
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set value [arrival $iterm]
    if {$value ne ""} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# Clock gates on the core clock's tree, each with the chain of tree nets
# from its own up to the root
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tech(clock_gate)} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [clock_root $clock_pin] ne "clk"} {
    continue
  }
  set chain [list $net]
  set pins [list $clock_pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      break
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    lappend chain $net
    lappend pins $input
  }
  lappend gates [list $inst $chain $pins]
}

# Whether a clock pin hangs behind a clock gate, through tree buffers
proc behind_gate {iterm} {
  global tech
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[[$driver getMaster] getName] eq $tech(clock_gate)} {
      return 1
    }
    if {![is_clock_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  error "tree: clock pin of [[$iterm getInst] getName] is deeper than 40 levels"
}

proc free_register_mean {} {
  global tech
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[clock_root $iterm] ne "clk"} {
        continue
      }
      if {![behind_gate $iterm]} {
        lappend pins $iterm
      }
    }
  }
  return [mean_arrival $pins]
}

# 1. Clock gates
# The level of each gate starts at its leaf (0). Each round measures every
# gate's branch, then moves a gate one level up while its registers come
# later than the tolerance, or one level down while they come earlier, to a
# level not yet tried; once both ways are tried it settles on the level with
# the smallest offset. The wires are estimated again after each round, since
# a gate loads its new net.
proc move_gate {inst chain level} {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $chain $level]
}

set free_mean [free_register_mean]
puts [format "tree: free registers at %.1f ps, %d clock gates" $free_mean [llength $gates]]
array set gate_level {}
array set gate_offset {}
foreach gate $gates {
  set gate_level([[lindex $gate 0] getName]) 0
}
set best_worst ""
for {set round 0} {$round < 8} {incr round} {
  set worst 0.0
  foreach gate $gates {
    lassign $gate inst chain pins
    set name [$inst getName]
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    set offset [expr {[mean_arrival $registers] - $free_mean}]
    set gate_offset($name,$gate_level($name)) $offset
    set worst [expr {max($worst, abs($offset))}]
  }
  if {$best_worst eq "" || $worst < $best_worst} {
    set best_worst $worst
    set best_levels [array get gate_level]
  }

  set moves 0
  foreach gate $gates {
    lassign $gate inst chain pins
    set name [$inst getName]
    set level $gate_level($name)
    set offset $gate_offset($name,$level)
    if {$offset > $cts(gate_tolerance) && $level < [llength $chain] - 1 \
        && ![info exists gate_offset($name,[expr {$level + 1}])]} {
      incr level
    } elseif {$offset < -$cts(gate_tolerance) && $level > 0 \
        && ![info exists gate_offset($name,[expr {$level - 1}])]} {
      incr level -1
    } else {
      foreach key [array names gate_offset $name,*] {
        set tried [lindex [split $key ,] end]
        if {abs($gate_offset($key)) < abs($gate_offset($name,$level))} {
          set level $tried
        }
      }
      if {$level == $gate_level($name)} {
        continue
      }
    }
    move_gate $inst $chain $level
    set gate_level($name) $level
    incr moves
  }
  puts [format "tree: gate round %d, worst offset %.1f ps, %d gates moved" $round $worst $moves]
  if {$moves == 0} {
    break
  }
  estimate_parasitics -placement
  set free_mean [free_register_mean]
}

# Gates share the nets that they move to, so a round can leave the branches
# further off than an earlier one: on the placement of harq_top/t1 the
# worst offset went from 26.8 ps in the second round to 52.0 ps in
# the eighth. The levels of the round with the smallest worst offset are
# kept.
set restored 0
foreach {name level} $best_levels {
  if {$gate_level($name) != $level} {
    foreach gate $gates {
      if {[[lindex $gate 0] getName] eq $name} {
        move_gate [lindex $gate 0] [lindex $gate 1] $level
      }
    }
    set gate_level($name) $level
    incr restored
  }
}
puts [format "tree: levels of the round with %.1f ps kept, %d gates moved back" $best_worst $restored]
estimate_parasitics -placement
set free_mean [free_register_mean]
set worst 0.0
foreach gate $gates {
  lassign $gate inst chain pins
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  set mean [mean_arrival $registers]
  set worst [expr {max($worst, abs($mean - $free_mean))}]
  puts [format "tree: %s up %d, registers %.1f ps" [$inst getName] $gate_level([$inst getName]) $mean]
}
puts [format "tree: free registers at %.1f ps, worst gate offset %.1f ps" $free_mean $worst]
# A leaf buffer whose only load was a clock gate now drives nothing
# and comes out.
foreach net [lsort -unique [lmap gate $gates {lindex $gate 1 0}]] {
  if {[llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    puts "tree: [$driver getName] lost its loads and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# 2. Lanes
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

# Lane registers as sign-off's extraction is expected to place them
proc lane_registers {lane} {
  global pin_scale lane_insertion
  return [expr {$pin_scale * [pin_arrival $lane/clk] + $lane_insertion}]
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

# Each lane is fed from a net of the register tree, never from the clock
# port: four long feeds on the port's net gave it 92 fF and 609 ps of slew.
# A tap buffer beside the driver of that net takes the long feed wire, so
# that the tree's own registers keep their arrival; a buffer beside the pin
# drives the pin. The first net tried is the one, on the way from the root to
# the register leaf nearest the pin, that comes last before the pin's target
# less cts(lane_buffer_delay). A lane still late moves its tap up the tree
# one net at a time; one early gets delay buffers ahead of its pin's buffer.
set pin_target [expr {([top_register_mean] * $clock_scale - $lane_insertion) / $pin_scale}]
set leaves [leaf_nets]

# Tree nets from the leaf nearest the pin up to the root buffer's output
proc feed_chain {iterm} {
  global leaves
  lassign [$iterm getAvgXY] found x y
  set best 1e18
  set chosen ""
  foreach leaf $leaves {
    lassign $leaf leaf_root inst net
    if {$leaf_root ne "clk"} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set chosen $inst
    }
  }
  if {$chosen eq ""} {
    error "tree: no register leaf of clk"
  }
  set chain {}
  set inst $chosen
  while {$inst ne "" && [is_clock_buffer $inst]} {
    set input [$inst findITerm A]
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    lappend chain [list $net [arrival $input]]
    set inst [driver_of $net]
  }
  if {$chain eq ""} {
    error "tree: no tree net above [$chosen getName]"
  }
  return $chain
}

proc hook_tap {tap net} {
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  set driver [driver_of $net]
  lassign [$driver getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
}

set clock_master [$db findMaster $cts(lane_buffer)]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "harq_lane"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set chain [feed_chain $iterm]
  set index 0
  while {$index < [llength $chain] - 1 \
      && [lindex $chain $index 1] > $pin_target - $cts(lane_buffer_delay)} {
    incr index
  }
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  set side [expr {$y - [$box yMin] < [$box yMax] - $y ? "below" : "above"}]
  set tap [odb::dbInst_create $block $clock_master clktap_[$inst getName]]
  set tap_net [odb::dbNet_create $block clknet_[$inst getName]_tap]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  hook_tap $tap [lindex $chain $index 0]
  set buffer [odb::dbInst_create $block $clock_master clkbuf_[$inst getName]]
  set net [odb::dbNet_create $block clknet_[$inst getName]]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  place_beside $buffer $iterm $side
  lappend lane_pins [list [$inst getName] $buffer $side $tap $chain $index]
}
estimate_parasitics -placement

# Late lanes: taps up the tree
set top_mean [expr {$clock_scale * [top_register_mean]}]
puts [format "tree: top registers at %.1f ps scaled, lane insertion %.1f ps in the view, pin target %.1f ps" \
  $top_mean $lane_insertion $pin_target]
set moved {}
foreach entry $lane_pins {
  lassign $entry lane buffer side tap chain index
  set step [expr {$clock_scale * ([pin_arrival [$buffer getName]/Y] - [pin_arrival [$buffer getName]/A])}]
  while {[lane_registers $lane] - $top_mean > $step / 2 && $index < [llength $chain] - 1} {
    incr index
    hook_tap $tap [lindex $chain $index 0]
    estimate_parasitics -placement
  }
  puts [format "tree: %s tapped from %s, registers at %.1f ps scaled" $lane \
    [[lindex $chain $index 0] getName] [lane_registers $lane]]
  lappend moved [list $lane $buffer $side]
}
set lane_pins $moved
global_connect
detailed_placement
estimate_parasitics -placement

# Early lanes: delay ahead of each pin's buffer
# One buffer at a time, since the first one ahead of a long feed wire takes
# twice the delay of the others. They are legalized together at the end.
set top_mean [expr {$clock_scale * [top_register_mean]}]
foreach entry $lane_pins {
  lassign $entry lane buffer side
  set start [lane_registers $lane]
  set input [$buffer findITerm A]
  set step [expr {$clock_scale * ([pin_arrival [$buffer getName]/Y] - [pin_arrival [$buffer getName]/A])}]
  set count 0
  while {$count < $cts(lane_delay_limit) && $top_mean - [lane_registers $lane] > $step / 2} {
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
    set step [expr {$clock_scale * ([pin_arrival [$delay getName]/Y] - [pin_arrival [$delay getName]/A])}]
    incr count
  }
  puts [format "tree: %s registers at %.1f ps scaled, %d delay buffers" $lane $start $count]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $lane_pins {
  set lane [lindex $entry 0]
  puts [format "tree: %s registers now at %.1f ps scaled, top registers at %.1f ps" $lane \
    [lane_registers $lane] [expr {$clock_scale * [top_register_mean]}]]
}

# 3. Clock slew at the sinks
# Sign-off holds the clock pins of registers and macros to 60 ps of slew at
# TT. harq_top/r7 read 102.1 ps there on a leaf of the pool's request
# registers, and the estimate of this tree gave 71.4 ps at SS (62.8 ps at TT)
# on that leaf, whose wire takes 17.4 fF. Slew on these nets is mostly wire,
# so TT reads about as high as SS. A driver whose register or macro clock
# pins see more than cts(sink_slew) at SS is made larger (a leaf buffer to
# the root buffer's size, a clock gate one size up) or, at the largest size,
# its sinks are split between it and a copy of it, each at the middle of its
# half. A few rounds, since a larger driver loads the net above it. Clock
# gates and buffers inside the tree are left as built: a first version that
# also judged their input pins split the root's net and lost 70 ps of setup.
proc sink_slews {} {
  global tech
  set worst [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_clock_buffer $inst] && ![string match ICG* $master]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isClocked]} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] && [$load getType] eq "CORE"} {
        continue
      }
      if {[string match ICG* [$load getName]]} {
        continue
      }
      set value [get_property [sta_pin $iterm] slew_max]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
    dict set worst $inst $slew
  }
  return $worst
}

set split_count 0
proc split_sinks {inst net} {
  global split_count
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set wide [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0] >= [lindex $ys_sorted end] - [lindex $ys_sorted 0]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set copy [odb::dbInst_create $block [$inst getMaster] clksplit_$split_count]
  set copy_net [odb::dbNet_create $block clknet_split_$split_count]
  incr split_count
  $copy_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  [$copy findITerm $output] connect $copy_net
  foreach group [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] driver [list $inst $copy] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry key iterm x y
      incr sum_x $x
      incr sum_y $y
      if {$driver eq $copy} {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $driver setPlacementStatus PLACED
  }
  return 1
}

set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
for {set round 0} {$round < 4} {incr round} {
  set changes 0
  set over 0
  set worst 0.0
  dict for {inst slew} [sink_slews] {
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $cts(sink_slew)} {
      continue
    }
    incr over
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $gate_sizes $master]
    if {$size >= 0 && $size < [llength $gate_sizes] - 1} {
      $inst swapMaster [$db findMaster [lindex $gate_sizes [expr {$size + 1}]]]
      puts [format "tree: %s %.1f ps, to %s" [$inst getName] $slew [lindex $gate_sizes [expr {$size + 1}]]]
      incr changes
    } elseif {$size < 0 && $master ne $tech(clock_root_buffer)} {
      $inst swapMaster [$db findMaster $tech(clock_root_buffer)]
      puts [format "tree: %s %.1f ps, to %s" [$inst getName] $slew $tech(clock_root_buffer)]
      incr changes
    } else {
      set output [$inst findITerm [expr {$size >= 0 ? "GCLK" : "Y"}]]
      if {[split_sinks $inst [$output getNet]]} {
        puts [format "tree: %s %.1f ps, sinks split" [$inst getName] $slew]
        incr changes
      }
    }
  }
  puts [format "tree: slew round %d, worst %.1f ps at SS, %d drivers over %.1f ps, %d changed" \
    $round $worst $over $cts(sink_slew) $changes]
  if {$changes == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
