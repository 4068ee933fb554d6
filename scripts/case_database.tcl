# Database of a small test case from its DEF, written under each stage name
#
# CASE_DEF is the DEF, RUN_DIR the folder to write, STAGES the database names.
# With ROUTE set the case is routed first, on M2 to M6.

source build/tech/tech.tcl
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CASE_DEF)
source $tech(tracks)

if {[info exists ::env(ROUTE)] && $::env(ROUTE)} {
  set_routing_layers -signal M2-M6
  global_route
  detailed_route -verbose 0
}

file mkdir $::env(RUN_DIR)
foreach stage $::env(STAGES) {
  write_db $::env(RUN_DIR)/$stage.odb
}
