# Signal layers with ten times the kit's capacitance, and no fitted wire RC
array unset tech fit,*
foreach layer {M2 M3 M4 M5 M6} {
  set tech(c,$layer) [expr {10 * $tech(c,$layer)}]
}
