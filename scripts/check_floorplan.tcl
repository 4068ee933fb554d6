# Floorplan and scan targets on the latest placed database of a run
source flow/stages/common.tcl

# A miss whose key stands in signoff/pending (check_floorplan.KEY) is printed
# as pending and does not fail the run.
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^check_floorplan\.(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}
set failures 0
proc fail {key message} {
  global failures pending
  if {$key in $pending} {
    puts "PENDING ($key): $message"
    return
  }
  puts "FAIL ($key): $message"
  incr failures
}

# Latest stage of the run
set stage ""
foreach candidate {6_place 5_global_place} {
  if {[file exists $run_dir/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  puts "FAIL: no placed database in $run_dir"
  exit 1
}
load_stage $stage
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level, $stage"

# Settings against the specification
# Signal layers come from the locked limits, and the flow must use them.
set channel [open signoff/$level.limits.toml r]
set limits [read $channel]
close $channel
regexp {\[routing\][^\[]*top_layer\s*=\s*"(M[0-9])"} $limits -> limit_layer
if {$design(signal_top) ne $limit_layer} {
  fail settings "signal layers end at $design(signal_top), the limits say $limit_layer"
}
if {$level eq "harq_lane" && $floorplan(utilization) != 0.56} {
  fail settings "starting utilization is $floorplan(utilization), the specification's is 0.56"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > [string range $design(signal_top) 1 end]} {
        fail settings "pin [$bterm getName] on $layer, above $design(signal_top)"
      }
    }
  }
}

# Utilization
# Cells and macros over the core. Placement adds buffers, so the placed figure
# may exceed the starting 56%, but past 75% the lane would not route.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
# At the top the lanes fill most of the core, so its own cells are held to
# the area the macros leave free.
if {$level eq "harq_lane"} {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
} else {
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "check: core %.1f x %.1f um (%.2f:1), utilization %.1f%%" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect [expr {100 * $utilization}]]
if {$utilization > 0.75} {
  fail utilization [format "utilization %.1f%% is over 75%%" [expr {100 * $utilization}]]
}
if {$level eq "harq_lane" && $utilization < 0.50} {
  fail utilization [format "utilization %.1f%% is under 50%%, so the outline is oversized" [expr {100 * $utilization}]]
}
if {abs($aspect / $floorplan(aspect) - 1.0) > 0.05} {
  fail aspect [format "aspect %.3f:1 is more than 5%% from the specification's %.1f:1" $aspect $floorplan(aspect)]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
if {$level eq "harq_lane"} {
  # Banks on the north side in facing pairs, 2p mirrored and 2p+1 plain
  set north [expr {[$core yMax] - $halo}]
  set highest 0
  foreach name $macros {
    set highest [expr {max($highest, [[[$block findInst $name] getBBox] yMax])}]
  }
  if {abs($highest - $north) > 0.3 * $dbu} {
    fail macros "banks stop [expr {($north - $highest) / $dbu}] um below the north edge"
  }
  for {set index 0} {$index < [llength $macros]} {incr index 2} {
    set west [$block findInst [lindex $macros $index]]
    set east [$block findInst [lindex $macros [expr {$index + 1}]]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail macros "pair [$west getName] [$west getOrient], [$east getName] [$east getOrient], not MY and R0"
    }
    set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    if {abs($gap - $floorplan(pin_channel)) > 0.1} {
      fail macros "pin channel of [$west getName] is $gap um, not $floorplan(pin_channel)"
    }
  }
} else {
  # Lanes north R0 and south MX, spine SRAMs R0 or MY
  foreach name $macros {
    set inst [$block findInst $name]
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    if {$master eq "harq_lane"} {
      set is_north [expr {[[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2}]
      set wanted [expr {$is_north ? "R0" : "MX"}]
      if {$orient ne $wanted} {
        fail macros "lane $name is $orient, not $wanted"
      }
    } elseif {$orient ni {R0 MY}} {
      fail macros "spine SRAM $name is $orient, not R0 or MY"
    }
  }
}

# Keep-outs
# No legalized cell centre lies in a macro or its halo, and each pin channel
# keeps its soft blockage. After global placement the cells are legalized here
# first, in this session only.
if {$stage eq "5_global_place"} {
  detailed_placement
}
set keepout $halo
set boxes {}
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}] $name]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $boxes {
    lassign $keepout x0 y0 x1 y1 name
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail keepouts "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail keepouts "[expr {$intruders - 5}] more cells in keep-outs"
}
if {$level eq "harq_lane"} {
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  if {$soft < [llength $macros] / 2} {
    fail keepouts "$soft soft blockages for [expr {[llength $macros] / 2}] pin channels"
  }
}

# Pin sides
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {$level eq "harq_lane"} {
    if {$side ne "south"} {
      fail pins "$name is on the $side edge, not the south"
      continue
    }
    set x [expr {([[[lindex [$bterm getBPins] 0] getBBox] xMin] - [$core xMin]) / double([$core dx])}]
    set matched 0
    foreach {group span patterns} $floorplan(pin_groups) {
      foreach pattern $patterns {
        if {!$matched && [string match $pattern $name]} {
          set matched 1
          lassign $span from to
          if {$x < $from - 0.01 || $x > $to + 0.01} {
            fail pins [format "%s at %.2f of the width, outside its %s group" $name $x $group]
          }
        }
      }
    }
  } else {
    set wanted ""
    foreach {pattern edge} {in_* west out_* east ldpc_* east status_* south} {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
    if {$wanted ne "" && $side ne $wanted} {
      fail pins "$name is on the $side edge, not the $wanted"
    }
  }
}

# Scan
# Every flop is a scan flop, and once chains are stitched each runs from its
# scan_in to its scan_out through at most the allowed number of flops, on one
# clock, and ends on no synchronizer's first stage.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}
if {$plain} {
  fail scan "$plain flops are not scan flops"
}

# Follow each chain from its port through QN to SI, past buffers
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_stage [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set stitched 0
for {set chain $scan(first_chain)} {$chain < $scan(first_chain) + $scan(chains)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail scan "chain $chain: scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set clocks {}
  set ended ""
  while {$length <= 2 * $scan(max_length)} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      fail scan "chain $chain: [llength $next] loads after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ended [$object getName]
      break
    }
    incr length
    set last $object
    set clock [[$object findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      lappend clocks [clock_root [$object findITerm CLK]]
    }
    set net [[$object findITerm QN] getNet]
  }
  if {$ended eq ""} {
    continue
  }
  incr stitched $length
  set clocks [lsort -unique $clocks]
  puts "check: chain $chain, $length flops on $clocks, ends at $ended"
  if {$ended ne "scan_out\[$chain\]"} {
    fail scan "chain $chain ends at $ended"
  }
  if {$length > $scan(max_length)} {
    fail chain_length "chain $chain has $length flops, over $scan(max_length)"
  }
  if {[llength $clocks] > 1} {
    fail scan "chain $chain mixes $clocks"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    fail scan "chain $chain ends on synchronizer stage [$last getName]"
  }
}
if {$stitched != [llength $scan_flops]} {
  fail scan "[expr {[llength $scan_flops] - $stitched}] of [llength $scan_flops] scan flops are on no chain"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan targets met"
