# Scan flop swap on the synthesized netlist
source flow/stages/common.tcl

read_physical
read_views
read_verilog $run_dir/1_synth.v
link_design $design(top)

# Swap
# Every plain flop becomes the scan flop of the same drive. SDFH has only QN,
# like DFFHQN, so the function is unchanged and chains invert at every stage.
# The master has other pins, so each flop is rebuilt under its own name. SE
# takes scan_en. Until the chains are stitched after placement, SI takes the
# flop's own QN, so the shift path is a loop of one flop.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $design(top)"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set index [lsearch -exact $tech(scan_map) $name]
  if {$index < 0 || $index % 2} {
    continue
  }
  set twin [$db findMaster [lindex $tech(scan_map) [expr {$index + 1}]]]
  set inst_name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "$inst_name drives nothing"
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
  error "scan: $left flops have no scan twin"
}
cell_summary "scan netlist"

save_stage 2_scan
write_verilog $run_dir/2_scan.v
