# CI gate on a level after global placement: constraints, macros and supplies
source flow/stages/common.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

load_stage 5_global_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Constraints that match nothing
# Every object query in the SDC is wrapped while the file is read, so that a
# pattern that finds nothing is counted, not just warned about.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list QUERY $command] {
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {![llength [::ci_QUERY {*}$options $pattern]]} {
        fail "constraint: QUERY $pattern matches nothing"
      }
    }
    return [::ci_QUERY {*}$args]
  }]
}
read_constraints
foreach command $queries {
  rename ::$command {}
  rename ::ci_$command ::$command
}

# Unconstrained endpoints and other setup faults
# The asynchronous resets carry a bound instead of an input delay, so they
# are the only inputs allowed without one.
set report $run_dir/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -no_input_delay -no_output_delay -loops -generated_clocks > $report
set channel [open $report r]
set findings {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] in $design(async_inputs)} {
    continue
  }
  if {[regexp {^Warning: There are \d+ input ports missing set_input_delay} $line]} {
    continue
  }
  if {[string trim $line] ne ""} {
    lappend findings $line
  }
}
close $channel
if {[llength $findings]} {
  fail "timing setup:\n[join $findings \n]"
}

# Macros
# Each is fixed, inside the core, on the manufacturing grid, and overlaps no
# other macro.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
puts "ci: [llength $placed] macros checked"

# Supplies
# Every supply pin of every instance is on a supply net of its kind, and each
# supply net is one connected grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "supply: [expr {$unconnected - 10}] more supply pins unconnected"
}
# Cells are not legalized yet, so the grid is checked without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply: $net grid is not connected ($message)"
  }
}

if {$failures} {
  puts "ci: $failures failures"
  exit 1
}
puts "ci: constraints, macros and supplies clean"
