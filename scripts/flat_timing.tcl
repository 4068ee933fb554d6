# Flat timing of the top with its lanes as netlists, one corner a session (sta)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Run folders and corner
# The SPEF of each level is by default the one that sign-off extracts.
set top_dir [setting RUN_DIR ""]
set lane_dir [setting LANE_DIR ""]
set corner [setting CORNER SS]
if {$top_dir eq "" || $lane_dir eq ""} {
  puts "FAIL: RUN_DIR and LANE_DIR must name the top's and the lane's run folders"
  exit 1
}
if {$corner ni {SS FF}} {
  puts "FAIL: CORNER is $corner, not SS or FF"
  exit 1
}
set top_spef [setting TOP_SPEF build/signoff/harq_top/parasitics/$corner.spef]
set lane_spef [setting LANE_SPEF build/signoff/harq_lane/parasitics/$corner.spef]
# The netlists are by default the ones that sign-off writes beside its SPEF,
# whose net names the SPEF uses.
set top_netlist [setting TOP_NETLIST build/signoff/harq_top/layout/final.v]
set lane_netlist [setting LANE_NETLIST build/signoff/harq_lane/layout/final.v]
set sdc [setting SDC constraints/harq_top_func.sdc]
set report_dir [setting REPORT_DIR $top_dir]
set lane_module [setting LANE_MODULE harq_lane]
set top_module [setting TOP_MODULE harq_top]
set path_count [setting PATH_COUNT 20]
# Negative slack down to minus this limit (ps) is tolerated, none by default
set slack_limit [setting SLACK_LIMIT 0]
file mkdir $report_dir
set started [clock seconds]
puts "flat: $top_module from $top_dir, $lane_module from $lane_dir, corner $corner"

# Views
source build/tech/tech.tcl
suppress_msg 1212 198
foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
  read_liberty [need_file $lib]
}

# Netlists
# The lane's netlist is read first, so that the top links its lane instances
# to it. No Liberty view of the lane is loaded.
read_verilog [need_file $lane_netlist]
read_verilog [need_file $top_netlist]
link_design $top_module
set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_module" *] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort -dictionary $lanes]
if {![llength $lanes]} {
  fail "no instance of $lane_module in $top_module"
  exit 1
}
foreach lane $lanes {
  if {![get_property [get_cells $lane] is_hierarchical]} {
    fail "$lane is linked to a leaf cell, not to the lane's netlist"
    exit 1
  }
}
puts "flat: lanes [join $lanes {, }]"

# Parasitics
# sta keeps only one half of a net that crosses the lane edge when each
# level's SPEF is read on its own, which took 60 ps of top wire off a lane's
# clock pin in harq_top/r5. The two are joined into one flat SPEF first.
set python [setting PYTHON_EXE python3]
set stitched $report_dir/flat_${corner}.spef
need_file $top_spef
need_file $lane_spef
if {[catch {exec $python [file dirname [info script]]/stitch_spef.py --top $top_spef --lane $lane_spef \
    --instances [join $lanes ,] --out $stitched} message]} {
  fail "the SPEF files were not joined: $message"
  exit 1
}
puts $message
read_spef $stitched
file delete $stitched
puts "flat: netlists and parasitics read after [expr {[clock seconds] - $started}] s"

# Constraints, clocks propagated
set ::clock_tree_built 1
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

# Unannotated nets
# A net without parasitics would be timed as an ideal wire.
report_parasitic_annotation -report_unannotated > $report_dir/flat_${corner}_annotation.rpt
set channel [open $report_dir/flat_${corner}_annotation.rpt r]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers in $report_dir/flat_${corner}_annotation.rpt"
}
set bare 0
set wholly [lindex [split [string map {"partially unannotated" \x01} $annotation] \x01] 0]
foreach line [split $wholly "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name is neither a pin nor a port"
      continue
    }
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      incr bare
    }
  }
}
if {$bare} {
  fail "$bare loaded nets have no parasitics, listed in $report_dir/flat_${corner}_annotation.rpt"
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
  fail "$partial drivers have parasitics on only part of their net, listed in $report_dir/flat_${corner}_annotation.rpt"
}

# Whole-design slack
set results {}
set worst_slacks {}
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst]} {
    fail "no $label slack"
    continue
  }
  lappend results [format "%-5s WNS %9.1f ps  TNS %11.1f ps  %6d failing endpoints" $label $worst $total $failing]
  dict set worst_slacks $label $worst
}
foreach line $results {
  puts "flat: $corner $line"
}
puts "flat: timed after [expr {[clock seconds] - $started}] s"

# Paths across the lane boundary
# Every lane port is registered on both sides, so each of these runs from a
# top register to a lane port register or back. Clock arrivals are taken as
# the path sees them, derated but without uncertainty or pessimism removal,
# and the skew is the capture arrival minus the launch arrival. Every path is
# read before any arrival is asked for, because an arrival query frees the
# path ends in sta.
proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  return $clock_pin
}

set boundary [get_pins [lmap lane $lanes { string cat $lane /* }]]
set channel [open $report_dir/flat_$corner.rpt w]
puts $channel "Flat timing of $top_module, corner $corner"
puts $channel "top netlist $top_netlist, lane netlist $lane_netlist"
puts $channel "parasitics $top_spef, $lane_spef at [join $lanes {, }]"
puts $channel ""
foreach line $results {
  puts $channel $line
}
foreach {side label other} {max setup min min hold max} {
  set paths {}
  foreach end [find_timing_paths -path_delay $side -through $boundary \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    lappend paths [list [get_property $end slack] [get_full_name $start] [get_full_name $stop] \
      [clock_pin_of $start] [clock_pin_of $stop]]
  }
  if {![llength $paths]} {
    fail "no $label path crosses the lane boundary"
    continue
  }
  set skews {}
  set rows {}
  set worst_skew {0 ""}
  foreach path $paths {
    lassign $path slack start stop launch_pin capture_pin
    if {$launch_pin eq "" || $capture_pin eq ""} {
      continue
    }
    set launch [get_property $launch_pin arrival_${side}_rise]
    set capture [get_property $capture_pin arrival_${other}_rise]
    set skew [expr {$capture - $launch}]
    lappend skews $skew
    if {abs($skew) > abs([lindex $worst_skew 0])} {
      set worst_skew [list $skew "$start -> $stop"]
    }
    if {[llength $rows] < $path_count} {
      set direction [expr {[string match u_lane* $start] ? "lane to top" : "top to lane"}]
      lappend rows [format "%9.1f %8.1f %8.1f %8.1f  %-11s %s -> %s" \
        $slack $launch $capture $skew $direction $start $stop]
    }
  }
  if {![llength $skews]} {
    fail "no $label path across the lane boundary runs between registers"
    continue
  }
  set count [llength $skews]
  set mean [expr {[tcl::mathop::+ {*}$skews] / $count}]
  set summary [format "%s across the boundary: %d register paths, worst slack %.1f ps, skew %.1f to %.1f ps (mean %.1f), largest %.1f ps on %s" \
    $label $count [lindex $paths 0 0] [tcl::mathfunc::min {*}$skews] \
    [tcl::mathfunc::max {*}$skews] $mean {*}$worst_skew]
  puts "flat: $corner $summary"
  puts $channel ""
  puts $channel $summary
  puts $channel [format "%9s %8s %8s %8s  %-11s %s" slack_ps launch capture skew direction path]
  foreach row $rows {
    puts $channel $row
  }
}

# Worst paths of the whole design
puts $channel ""
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} \
  >> $report_dir/flat_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} \
  >> $report_dir/flat_$corner.rpt

# Verdict
foreach label {setup hold} {
  if {[dict exists $worst_slacks $label] && [dict get $worst_slacks $label] < -$slack_limit} {
    fail [format "%s slack %.1f ps at %s is below the limit of %.1f ps" $label [dict get $worst_slacks $label] $corner [expr {-$slack_limit}]]
  }
}
puts "flat: $corner took [expr {[clock seconds] - $started}] s, report $report_dir/flat_$corner.rpt"
if {$failures} {
  puts "flat: $corner FAILED, $failures failures"
  exit 1
}
puts "flat: $corner passed"
