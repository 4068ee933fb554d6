# Floorplan: outline, macros and pins
source flow/stages/common.tcl

load_stage 2_scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Areas
# The outline counts standard cells before scan, so a scan flop counts at the
# area of the plain flop it replaced.
set plain_master [dict create]
foreach {plain twin} $tech(scan_map) {
  dict set plain_master $twin $plain
}
set cell_area 0.0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[dict exists $plain_master [$master getName]]} {
    set master [$db findMaster [dict get $plain_master [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# Outline, macros and pins
# Each level's plan places its own macros and pins from the data flow.
source flow/plan/$level.tcl

save_stage 3_floorplan
