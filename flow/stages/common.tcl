# Shared setup for every OpenROAD stage

set level $::env(LEVEL)
set run_dir $::env(RUN_DIR)
suppress_message STA 1212
source build/tech/tech.tcl
source flow/config/$level.tcl

# Threads
ord::set_thread_count $place(threads)

# Views
proc read_views {{corner SS}} {
  global tech floorplan level
  foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty $lib
  }
  if {$level eq "harq_top"} {
    read_liberty $floorplan(lane_view)/harq_lane_$corner.lib
  }
}

proc read_physical {} {
  global tech floorplan level
  read_lef $tech(tech_lef)
  foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
  }
  if {$level eq "harq_top"} {
    read_lef $floorplan(lane_view)/harq_lane.lef
  }
}

proc load_stage {name {corner SS}} {
  global run_dir
  read_views $corner
  read_db $run_dir/$name.odb
}

proc save_stage {name} {
  global run_dir
  write_db $run_dir/$name.odb
}

# Wire parasitics before routing
# Where the technology setup carries the fit to OpenRCX from
# flow/tech/layer_rc_fit.tcl, its unit R and C per layer and the level's own
# wire RC replace the kit's values.
proc set_wire_parasitics {} {
  global tech design level
  for {set number 1} {$number <= 9} {incr number} {
    set layer M$number
    set key [expr {[info exists tech(fit,r,$layer)] ? "fit," : ""}]
    set_layer_rc -layer $layer -resistance $tech(${key}r,$layer) -capacitance $tech(${key}c,$layer)
  }
  for {set number 1} {$number <= 8} {incr number} {
    set_layer_rc -via V$number -resistance $tech(r,V$number)
  }
  if {[info exists tech(fit,signal_rc,$level)]} {
    set_wire_rc -signal {*}$tech(fit,signal_rc,$level)
    set_wire_rc -clock {*}$tech(fit,clock_rc,$level)
  } else {
    set_wire_rc -signal -layers "M2 M3"
    set_wire_rc -clock -layer M5
  }
  set_routing_layers -signal $tech(route_bottom)-$design(signal_top) \
    -clock $tech(clock_bottom)-$design(signal_top)
}

proc read_constraints {{mode func}} {
  global level
  read_sdc constraints/${level}_$mode.sdc
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

# SLVT cap
# When repair has taken more SLVT than the cap allows, the SLVT cells with the
# most slack go back to LVT of the same size, most slack first.
proc hold_slvt_cap {} {
  global tech
  set block [ord::get_db_block]
  set db [ord::get_db]
  set counts [cell_summary "before SLVT cap"]
  set allowed [expr {int($tech(slvt_cap) * [dict get $counts total])}]
  set excess [expr {[dict get $counts SLVT] - $allowed}]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach inst [$block getInsts] {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      continue
    }
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne ""} {
          set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
      }
    }
    lappend ranked [list $worst $inst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    set name [[$inst getMaster] getName]
    set lvt [$db findMaster [string range $name 0 end-2]L]
    if {$lvt eq "NULL" || ![$inst swapMaster $lvt]} {
      error "no LVT twin for $name"
    }
  }
  puts "place: $excess SLVT cells returned to LVT"
  estimate_parasitics -placement
  cell_summary "after SLVT cap"
}

# Slow paths to SLVT
# repair_timing stops short on the lane's decoder loop: at placement it left
# harq_lane/r6 at +7.7 ps against its margin of 85 ps with 7.2% SLVT, all of
# the worst path still LVT, and the ECO then swapped 3,861 cells. So every
# LVT or RVT cell on a path under the margin takes its SLVT twin, round by
# round, up to the SLVT cap. A twin has the same footprint and pins, so its
# wires stay. With hold_guard, a cell whose output also carries a path with
# less than twice the hold margin is kept, because a faster cell there can
# break hold. A swapped cell's nets lose their estimated wires, so with
# estimate (placement or global_routing) the wires are estimated again after
# each round: without that, harq_lane/r7 left the swaps at +85.2 ps and read
# +39.1 ps once estimated again.
proc swap_to_slvt {margin {hold_guard 0} {estimate ""}} {
  global tech cts
  set counts [cell_summary "before SLVT swap"]
  set allowed [expr {int($tech(slvt_cap) * [dict get $counts total]) - [dict get $counts SLVT]}]
  set swapped 0
  for {set round 1} {$round <= 20 && $allowed > 0} {incr round} {
    set candidates [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      foreach point [get_property $end points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {[regsub {_ASAP7_75t_[LR]$} [get_property $cell ref_name] {_ASAP7_75t_SL} twin]} {
          dict set candidates [get_full_name $cell] [list $cell $twin]
        }
      }
    }
    # Hold slack is read only once the paths are expanded, since a new
    # query of the timer frees the paths that find_timing_paths returned.
    set cells [dict create]
    dict for {name entry} $candidates {
      set hold_tight 0
      if {$hold_guard} {
        foreach output [get_pins -of_objects [lindex $entry 0] -filter "direction==output"] {
          set slack [get_property $output slack_min]
          if {$slack ne "" && $slack < 2 * $cts(hold_margin)} {
            set hold_tight 1
          }
        }
      }
      if {!$hold_tight} {
        dict set cells $name $entry
      }
    }
    if {![dict size $cells]} {
      break
    }
    dict for {name entry} $cells {
      if {$allowed <= 0} {
        break
      }
      lassign $entry cell twin
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      lappend ::slvt_swaps [[sta::sta_to_db_inst $cell] getName] $twin
      incr allowed -1
      incr swapped
    }
    if {$estimate ne ""} {
      estimate_parasitics -$estimate
    }
    puts [format "slvt: round %d, %d cells on paths under %.1f ps, worst slack %.1f ps" \
      $round [dict size $cells] $margin [worst_slack -max]]
  }
  puts "slvt: $swapped cells swapped to SLVT"
  cell_summary "after SLVT swap"
}

proc cell_summary {label} {
  global tech
  set counts [dict create total 0 area 0.0]
  foreach {vt tag} $tech(vt_classes) {
    dict set counts $vt 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    dict incr counts total
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / 1.0e6}]
    foreach {vt tag} $tech(vt_classes) {
      if {[string match *_ASAP7_75t_$tag [$master getName]]} {
        dict incr counts $vt
      }
    }
  }
  set total [expr {max(1, [dict get $counts total])}]
  puts [format "%s: %d cells, %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $label \
    [dict get $counts total] [dict get $counts area] [dict get $counts LVT] \
    [dict get $counts RVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $total}]]
  return $counts
}

# Worst setup paths, grouped by the units they start and end in, with each
# group's worst slack, its number of failing endpoints and its worst path
proc report_worst_paths {file count} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key [list [unit_of $start] [unit_of $end]]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack 0 $start $end]
    }
    if {$slack < 0} {
      dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
  }
  set channel [open $file w]
  puts $channel [format "%9s %6s  %-34s %-34s %s" slack_ps fails from_unit to_unit worst_path]
  foreach {key value} [lsort -stride 2 -index {1 0} -real $groups] {
    lassign $value slack failing start end
    puts $channel [format "%9.1f %6d  %-34s %-34s %s -> %s" $slack $failing {*}$key $start $end]
  }
  close $channel
}

# The unit of a pin: its instance path without the register or cell name
proc unit_of {pin} {
  set parts [split [regsub -all {\\/} $pin {#}] /]
  if {[llength $parts] <= 2} {
    return top
  }
  return [string map {# /} [join [lrange $parts 0 end-2] /]]
}

# Stage margin
# The worst setup slack against the stage's row of the margin table. A miss
# fails the stage, or is added to the run's margins.txt when the row says
# record. A failed stage keeps its database only as NAME_missed.odb, so that
# make runs it again. A slack that can't be found fails too.
proc check_margin {stage checkpoint} {
  global stage_margin run_dir
  lassign $stage_margin($stage) wanted action
  if {[catch {sta::worst_slack -max} slack] || ![string is double -strict $slack]} {
    error "margin: no setup slack for $stage"
  }
  set line [format "%s: worst setup slack %.1f ps, margin %s ps" $stage $slack $wanted]
  if {$slack >= $wanted} {
    puts "margin: $line, met"
    return
  }
  set line [format "%s, missed by %.1f ps" $line [expr {$wanted - $slack}]]
  if {$action ne "record"} {
    write_db $run_dir/${checkpoint}_missed.odb
    error "margin: $line"
  }
  puts "margin: $line, recorded"
  set channel [open $run_dir/margins.txt a]
  puts $channel $line
  close $channel
}
