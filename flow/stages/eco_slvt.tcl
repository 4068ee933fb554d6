# SLVT swaps of the ECO on its routed database
source flow/stages/common.tcl

read_views
read_db $run_dir/10_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set channel [open $run_dir/10_eco_slvt.txt]
foreach line [split [read $channel] \n] {
  # Names keep their escaped brackets, so the line is not read as a list
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name twin]} {
    continue
  }
  set inst [$block findInst $name]
  set master [$db findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $twin"
  }
  if {![$inst swapMaster $master]} {
    error "eco: $name does not take $twin"
  }
  incr swapped
}
close $channel
puts "eco: $swapped cells swapped to SLVT on the routed database"
cell_summary "after the SLVT swaps"

write_db $run_dir/10_slvt.odb
