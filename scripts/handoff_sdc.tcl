# A hand-off SDC read back on the hand-off netlist at SS, in sta
source build/tech/tech.tcl

set level $::env(LEVEL)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

if {[catch {
  foreach lib [concat $tech(libs,SS) $tech(macro_libs)] {
    read_liberty $lib
  }
  if {$level eq "harq_top"} {
    read_liberty $::env(VIEW_DIR)/harq_lane_SS.lib
  }
  read_verilog $out/$level.v
  link_design $level
  puts "handoff: reading ${level}_$mode.sdc"
  read_sdc $out/${level}_$mode.sdc
  if {![llength [all_clocks]]} {
    error "no clock"
  }
  report_clock_properties
} message]} {
  puts "FAIL: ${level}_$mode.sdc: $message"
  exit 1
}
puts "handoff: ${level}_$mode.sdc read back, [llength [all_clocks]] clocks"
