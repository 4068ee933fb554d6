# Clock skew and insertion delay of a level with its tree built (openroad)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source flow/stages/common.tcl

# Corner and database, by default the latest of the run with a tree
set corner [setting CORNER SS]
if {$corner ni {SS FF}} {
  puts "FAIL: CORNER is $corner, not SS or FF"
  exit 1
}
set stage [setting STAGE ""]
if {$stage eq ""} {
  foreach candidate {final 8_grt 7_hold 7_cts} {
    if {[file exists $run_dir/$candidate.odb]} {
      set stage $candidate
      break
    }
  }
}
if {$stage eq "" || ![file readable $run_dir/$stage.odb]} {
  puts "FAIL: no database with a clock tree [expr {$stage eq "" ? "" : "($stage) "}]in $run_dir"
  exit 1
}
set sdc [setting SDC constraints/${level}_func.sdc]
# Without an extracted SPEF the wires are estimated from the placement.
set spef [setting SPEF ""]
set report_dir [setting REPORT_DIR $run_dir]
file mkdir $report_dir
puts "clocks: $level, $run_dir/$stage.odb, corner $corner"

load_stage $stage $corner
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
  if {![file readable $spef]} {
    puts "FAIL: cannot read $spef"
    exit 1
  }
  read_spef $spef
  puts "clocks: parasitics from $spef"
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  puts "clocks: parasitics estimated from the placement"
}

# Tree built
# A clock port whose own net reaches more than one register or macro clock
# pin has no tree, and neither has a clock with no buffer below its port.
proc clock_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      incr sinks
    }
  }
  return $sinks
}

proc tree_buffers {net} {
  set count 0
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]]} {
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          incr count
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $count
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    continue
  }
  lappend clocks $name
  foreach source $sources {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock $name: source [get_full_name $source] is not a connected port"
      continue
    }
    set net [$bterm getNet]
    set direct [clock_sinks $net]
    set buffers [tree_buffers $net]
    puts [format "clocks: %s at port %s, %d clock pins on the port net, %d tree buffers" \
      $name [get_full_name $source] $direct $buffers]
    if {$direct > 1 || $buffers == 0} {
      fail "clock $name has no tree: its port net reaches $direct clock pins and $buffers buffers lie below it"
    }
  }
}
if {![llength $clocks]} {
  fail "no clock with a source port in $sdc"
}

# Skew between related registers
# Shown with the derates, so early against late, but without uncertainty.
report_clock_skew -setup > $report_dir/clock_skew_${corner}_setup.rpt
report_clock_skew -hold > $report_dir/clock_skew_${corner}_hold.rpt

# The skew of each clock without its uncertainty. The report gives the
# target latency and the pessimism removed as negative terms of its sum.
proc parse_skew {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set skews [dict create]
  set clock ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      dict set skews $clock [dict create]
    } elseif {$clock ne "" && [regexp {^(-?[0-9.]+) (source latency|target latency|clock uncertainty|CRPR|setup skew|hold skew)\M} $line -> value what]} {
      dict set skews $clock [lindex $what 0] $value
    } elseif {![regexp {^No launch/capture paths found} $line]} {
      error "unparsed line in $file: $line"
    }
  }
  return $skews
}

set skew_rows {}
foreach check {setup hold} {
  set skews [parse_skew $report_dir/clock_skew_${corner}_$check.rpt]
  foreach name $clocks {
    if {![dict exists $skews $name]} {
      lappend skew_rows [format "%-10s %-6s %10s %10s" $name $check - "no paths"]
      continue
    }
    set values [dict get $skews $name]
    set missing {}
    foreach key [list source target CRPR $check] {
      if {![dict exists $values $key]} {
        lappend missing $key
      }
    }
    if {[llength $missing]} {
      fail "clock $name: no [join $missing {, }] in the $check skew report"
      continue
    }
    set skew [expr {[dict get $values source] + [dict get $values target] + [dict get $values CRPR]}]
    lappend skew_rows [format "%-10s %-6s %10.1f %10.1f" $name $check $skew [dict get $values $check]]
  }
}

# Insertion delay at the sinks
# Each pin's arrival is midway between its early and late arrival, as for
# the port budgets. Every register and SRAM clock pin must lie within 5% of
# the period or 30 ps, whichever is more, of the mean register arrival. That
# is the bar that sign-off sets for port registers, and any register can
# become one. Lane clock pins at the top are meant to be early by the lane's
# own insertion delay, so they are shown but not held to it.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend times [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  return $times
}

proc arrival_row {name kind times mean limit} {
  if {![llength $times]} {
    return [format "%-10s %-20s %6d %9s %9s %9s %9s %9s" $name $kind 0 - - - - -]
  }
  set values [lmap entry $times { lindex $entry 0 }]
  set own [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set off [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
  return [format "%-10s %-20s %6d %9.1f %9.1f %9.1f %9.1f %9s" $name $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $own $off $limit]
}

set macro_pins [dict create]
set block_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      if {[$master getName] in $tech(macros)} {
        dict lappend macro_pins [get_name $clock] $pin
      } else {
        dict lappend block_pins [get_name $clock] $pin
      }
    }
  }
}

set macro_names [dict create]
foreach pin [concat {*}[dict values $macro_pins] {*}[dict values $block_pins]] {
  dict set macro_names [get_full_name $pin] 1
}
set arrival_rows {}
set outside_rows {}
foreach name $clocks {
  set registers {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    if {![dict exists $macro_names [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    fail "clock $name reaches no register"
    continue
  }
  set limit [expr {max(0.05 * [get_property [get_clocks $name] period], 30.0)}]
  set register_times [arrivals $registers]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $register_times { lindex $entry 0 }]] / [llength $register_times]}]
  set sram_times [arrivals [expr {[dict exists $macro_pins $name] ? [dict get $macro_pins $name] : {}}]]
  lappend arrival_rows [arrival_row $name "register clock pins" $register_times $mean [format %.1f $limit]]
  lappend arrival_rows [arrival_row $name "SRAM clock pins" $sram_times $mean [format %.1f $limit]]
  if {[dict exists $block_pins $name]} {
    lappend arrival_rows [arrival_row $name "lane clock pins" [arrivals [dict get $block_pins $name]] $mean -]
  }
  set outside [lsort -real -decreasing -index 0 [lmap entry [concat $register_times $sram_times] {
    set off [expr {abs([lindex $entry 0] - $mean)}]
    if {$off <= $limit} {
      continue
    }
    list $off [lindex $entry 1]
  }]]
  if {[llength $outside]} {
    fail [format "clock %s: %d clock pins lie more than %.1f ps from the mean arrival %.1f ps, worst %.1f ps at %s" \
      $name [llength $outside] $limit $mean {*}[lindex $outside 0]]
  }

  # Pins off the mean by the cell that drives their clock net, and the clock
  # gate above it if there is one
  set branches [dict create]
  foreach entry $outside {
    set pin [get_pins [lindex $entry 1]]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set cell [expr {$driver eq "" ? "-" : [get_full_name [get_cells -of_objects $driver]]}]
    set gate -
    set upstream $driver
    for {set depth 0} {$depth < 12 && $upstream ne ""} {incr depth} {
      set inst [get_cells -of_objects $upstream]
      if {[string match ICG* [get_property $inst ref_name]]} {
        set gate [get_full_name $inst]
        break
      }
      set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
      if {$input eq ""} {
        break
      }
      set upstream [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] 0]
    }
    set key [list $gate $cell]
    dict lappend branches $key [expr {[lindex $entry 0]}]
  }
  dict for {key offs} $branches {
    lappend outside_rows [format "%-10s %-60s %-40s %6d %9.1f" $name {*}$key [llength $offs] [tcl::mathfunc::max {*}$offs]]
  }
}
set channel [open $report_dir/clock_tree_${corner}_outside.rpt w]
puts $channel [format "%-10s %-60s %-40s %6s %9s" clock "clock gate" "leaf driver" pins "worst off"]
puts $channel [join $outside_rows \n]
close $channel

# Tables
set lines {}
lappend lines "Clock tree of $level, $run_dir/$stage.odb, corner $corner (ps)"
lappend lines ""
lappend lines [format "%-10s %-6s %10s %10s" clock check skew reported]
lappend lines {*}$skew_rows
lappend lines ""
lappend lines [format "%-10s %-20s %6s %9s %9s %9s %9s %9s" clock sinks count min max mean off_mean limit]
lappend lines {*}$arrival_rows
set channel [open $report_dir/clock_tree_$corner.rpt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel

if {$failures} {
  puts "clocks: $level $corner FAILED, $failures failures"
  exit 1
}
puts "clocks: $level $corner passed"
