# Extracted parasitics of a routed database, annotated for timing
#
# In this OpenROAD, extract_parasitics leaves the timer without the
# extracted values: run harq_lane/r3 read in one corner showed 83,351
# unannotated drivers after it, a clock insertion of 87 to 137 ps at SS and
# a setup slack of +125 ps, where sign-off read 233 ps and -92.7 ps. Written
# to SPEF and read back, the same extraction gave -92.65 ps. So every routed
# timing in the flow goes through a SPEF file, read once for each corner of
# the session.

proc annotate_extracted {spef {corners {}}} {
  global tech
  extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  # Drivers left without parasitics: only nets without wires (tie-offs and
  # unconnected outputs) may be among them
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "parasitics: cannot read report_parasitic_annotation"
  }
  puts "parasitics: $spef read, $unannotated drivers unannotated"
  return $unannotated
}

# Port budgets count from the registers' mean arrival, which the SDC reads
# when it is loaded. Read before the SPEF, it picks the reference register on
# estimated wires: harq_top/r8's route stage printed -86.05 ps where sign-off,
# which reads the SPEF first, gave -52.8 ps (review table F14). So a routed
# stage reads its constraints again once the extracted wires are in.
proc constrain_extracted {{mode func}} {
  read_constraints $mode
  set_propagated_clock [all_clocks]
}
