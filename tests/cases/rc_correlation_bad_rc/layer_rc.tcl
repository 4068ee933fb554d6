# Signal layers with ten times the kit's capacitance
foreach layer {M2 M3 M4 M5 M6} {
  set tech(c,$layer) [expr {10 * $tech(c,$layer)}]
}
