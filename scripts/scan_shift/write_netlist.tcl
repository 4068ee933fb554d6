# Netlist of a level's database for the shift simulation: DB=in.odb NETLIST=out.v

read_db $::env(DB)

# Tap and filler cells carry no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
