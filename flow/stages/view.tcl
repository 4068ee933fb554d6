# Lane view for the top: abstract LEF and one Liberty corner, from the
# routed lane (final) or the placed one (6_place)
source flow/stages/common.tcl
source flow/stages/parasitics.tcl

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
file mkdir $view_dir
load_stage $stage $corner

# Constraints without port drivers
# The timing model would count the clock port's driving cell into every arc,
# so the drivers are left out of this session. They are read once, before
# the SPEF: read again after it, with the port budgets' reference register
# chosen on extracted wires, every clock-to-output arc of harq_lane/r6 at SS
# came out 27 to 29 ps later, which is not explained yet (review table F14).
set built [expr {$stage ne "6_place"}]
if {$built} {
  set ::clock_tree_built 1
}
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# A lane with its tree gives a view with its clock insertion delay, which
# the top's tree must match. A routed lane is extracted, through a SPEF
# file: without it the view of run harq_lane/r3 carried no wire delay, and
# gave a clock tree path of 92 to 131 ps at SS where the registers sit at
# 190 to 270 ps (review table F9).
set_wire_parasitics
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$stage in {final 9_route}} {
  annotate_extracted $view_dir/harq_lane_$corner.spef
} else {
  estimate_parasitics -placement
}

# Abstract, once
# Each supply strap is written as pieces no longer than the pitch of the
# top's M7 straps that cross it. The IR-drop solver draws a block's current
# at the middle of each pin shape, so a strap written whole drew all of its
# current 5 um from the nearest via, and read about 10% of drop at the top.
# The metal is the same.
proc split_supply_pins {file piece} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set supply 0
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
      set supply 0
    }
    if {!$supply || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      lappend output $line
      continue
    }
    set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
    set start [expr {$horizontal ? $x1 : $y1}]
    set end [expr {$horizontal ? $x2 : $y2}]
    set count [expr {max(1, int(ceil(($end - $start) / $piece - 1e-9)))}]
    for {set index 0} {$index < $count} {incr index} {
      set from [expr {$start + ($end - $start) * $index / $count}]
      set to [expr {$start + ($end - $start) * ($index + 1) / $count}]
      if {$horizontal} {
        lappend output [format "%sRECT %.3f %s %.3f %s ;" $indent $from $y1 $to $y2]
      } else {
        lappend output [format "%sRECT %s %.3f %s %.3f ;" $indent $x1 $from $x2 $to]
      }
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $output \n]
  close $channel
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/harq_lane.lef
  split_supply_pins $view_dir/harq_lane.lef $view(supply_piece)
}

# Liberty
# One corner per session, because with several loaded every view takes the
# slow corner's clock-to-output.
write_timing_model -library_name harq_lane_$corner -cell_name harq_lane $view_dir/harq_lane_$corner.lib

# Slew limit of the inputs
# The timing model gives the lane's inputs no slew limit, so the top left a
# 52 fF wire into lane 1's page_free_ready with 512 ps at the pin at SS
# (harq_top/r8), and flat timing read the path 112 ps worse than the view.
# Every input is buffered at its port, so each pin takes the limit of the
# port buffer's input in this corner.
proc liberty_limit {files cell pin} {
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "cell ($cell)" $text]
    if {$start < 0} {
      continue
    }
    set start [string first "pin ($pin)" $text $start]
    if {$start >= 0 && [regexp -start $start {max_transition : ([0-9.]+);} $text -> limit]} {
      return $limit
    }
  }
  error "view: no max_transition for $cell/$pin"
}
set limit [liberty_limit $tech(libs,$corner) $tech(port_buffer) A]
set file $view_dir/harq_lane_$corner.lib
set channel [open $file]
set text [read $channel]
close $channel
set count 0
set output {}
foreach line [split $text \n] {
  lappend output $line
  if {[regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend output "${indent}max_transition : $limit;"
    incr count
  }
}
if {!$count} {
  error "view: no input pin in $file"
}
set channel [open $file w]
puts -nonewline $channel [join $output \n]
close $channel
puts "view: slew limit $limit ps on $count inputs"
