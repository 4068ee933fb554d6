# Pre-route wire estimates against OpenRCX on the worst setup endpoints (openroad)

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

# Layer RC under trial
# LAYER_RC may name a file that sets other unit R and C per layer (tech(r,M2)
# and so on) or a fit like flow/tech/layer_rc_fit.tcl, so that it can be tried
# before it goes into the technology setup.
set layer_rc [setting LAYER_RC ""]
if {$layer_rc ne ""} {
  if {![file readable $layer_rc]} {
    puts "FAIL: cannot read $layer_rc"
    exit 1
  }
  source $layer_rc
  puts "rc: layer RC from $layer_rc"
}

# Database and methods
# A placed database can only be compared against global route estimates.
set stage [setting STAGE final]
set estimate [setting ESTIMATE placement]
set reference [setting REFERENCE rcx]
set endpoint_count [setting ENDPOINTS 1000]
set report_dir [setting REPORT_DIR $run_dir]
set sdc [setting SDC constraints/${level}_func.sdc]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {$estimate ni {placement global_routing}} {
  puts "FAIL: ESTIMATE is $estimate, not placement or global_routing"
  exit 1
}
if {$reference ni {rcx global_routing} || $reference eq $estimate} {
  puts "FAIL: REFERENCE is $reference, which can't be compared with $estimate"
  exit 1
}
foreach file [list $run_dir/$stage.odb $sdc $rules] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
file mkdir $report_dir
set started [clock seconds]
puts "rc: $level, $run_dir/$stage.odb, $estimate estimates against $reference"

load_stage $stage SS
set block [ord::get_db_block]

# Routed wires
# Extraction needs detailed routing, so a database without a signal wire
# can't be extracted. Stages up to placement are timed with ideal clocks.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$reference eq "rcx" && $routed == 0} {
  puts "FAIL: $run_dir/$stage.odb has no routed net to extract"
  exit 1
}
set tree [expr {![regexp {^[1-6]_} $stage]}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_wire_parasitics

# Port budgets count from the register nearest the mean clock arrival, which
# the SDC picks when it is read, so it is read again on each side's own wires
# (review table F14).
proc time_with {method} {
  global rules report_dir level sdc tree
  switch $method {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      global groute
      foreach {layer share} $groute(adjustment) {
        set_global_routing_layer_adjustment $layer $share
      }
      global_route -allow_congestion
      estimate_parasitics -global_routing
    }
    rcx {
      extract_parasitics -ext_model_file $rules
      write_spef $report_dir/rc_$level.spef
      read_spef $report_dir/rc_$level.spef
    }
  }
  read_sdc $sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}

# Worst endpoints by the estimate
time_with $estimate
# Endpoints of a bare delay bound (reset synchronizer bypass) have no
# capturing clock, so no period to compare against, and are left out.
set rows {}
set unclocked 0
foreach end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
    -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $end endpoint]
  set clock [get_property $end endpoint_clock]
  if {$clock in {"" NULL}} {
    incr unclocked
    continue
  }
  lappend rows [list $pin [get_full_name $pin] [get_property $end slack] [get_property $clock period]]
}
set rows [lrange [lsort -real -index 2 $rows] 0 [expr {$endpoint_count - 1}]]
if {$unclocked} {
  puts "rc: $unclocked endpoints without a capturing clock left out"
}
if {[llength $rows] < $endpoint_count} {
  puts "rc: only [llength $rows] constrained setup endpoints"
}
if {![llength $rows]} {
  puts "FAIL: no constrained setup endpoint"
  exit 1
}
puts "rc: [llength $rows] endpoints timed with $estimate estimates after [expr {[clock seconds] - $started}] s"

# Same endpoints with the reference
# The endpoints are kept as objects, because a name with bus brackets does
# not always read back as a pattern.
time_with $reference
set differences {}
set table {}
set over 0
foreach row $rows {
  lassign $row pin name slack period
  set other [get_property $pin slack_max]
  if {![string is double -strict $other]} {
    fail "$name has no setup slack with $reference"
    continue
  }
  set difference [expr {$slack - $other}]
  set limit [expr {0.05 * $period}]
  lappend differences $difference
  lappend table [list [expr {abs($difference)}] $difference $slack $other $limit $name]
  if {abs($difference) > $limit} {
    incr over
  }
}
puts "rc: timed with $reference after [expr {[clock seconds] - $started}] s"

# Figures
set count [llength $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
set square 0.0
foreach difference $differences {
  set square [expr {$square + ($difference - $mean) ** 2}]
}
set spread [expr {sqrt($square / $count)}]
set table [lsort -real -decreasing -index 0 $table]
set summary [format "%d endpoints, %s minus %s slack: mean %.1f ps, standard deviation %.1f ps, from %.1f to %.1f ps, %d beyond 5%% of the period" \
  $count $estimate $reference $mean $spread [tcl::mathfunc::min {*}$differences] \
  [tcl::mathfunc::max {*}$differences] $over]
set channel [open $report_dir/rc_correlation_$level.rpt w]
puts $channel "Slack of the [llength $rows] worst setup endpoints of $level, $run_dir/$stage.odb at SS"
puts $channel $summary
puts $channel ""
puts $channel [format "%10s %10s %10s %8s  %s" difference $estimate $reference limit endpoint]
foreach entry $table {
  lassign $entry size difference slack other limit name
  puts $channel [format "%10.1f %10.1f %10.1f %8.1f  %s" $difference $slack $other $limit $name]
}
close $channel
puts "rc: $summary"
foreach entry [lrange $table 0 9] {
  lassign $entry size difference slack other limit name
  puts [format "rc: %8.1f ps  (%8.1f against %8.1f)  %s" $difference $slack $other $name]
}
if {$over} {
  fail "$over endpoints differ by more than 5% of their clock period"
}

puts "rc: took [expr {[clock seconds] - $started}] s, report $report_dir/rc_correlation_$level.rpt"
if {$failures} {
  puts "rc: $level FAILED, $failures failures"
  exit 1
}
puts "rc: $level passed"
