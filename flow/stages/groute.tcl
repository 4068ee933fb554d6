# Global route with a bound on the overflow that it may leave
# A few overflowed cells are left to the detailed router, which clears them
# or leaves markers for the sign-off checks. The overflow is counted from
# the congestion report, because the router gives no figure to Tcl.
proc overflow_of {report} {
  set total 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {overflow:(\d+)} $line -> count]} {
        incr total $count
      }
    }
    close $channel
  }
  return $total
}

proc global_route_bounded {report args} {
  global groute
  file delete $report
  global_route -congestion_iterations $groute(iterations) -allow_congestion \
    -congestion_report_file $report {*}$args
  set overflow [overflow_of $report]
  puts "groute: $overflow overflow left, at most $groute(max_overflow)"
  if {$overflow > $groute(max_overflow)} {
    error "groute: overflow $overflow over $groute(max_overflow)"
  }
}

proc global_route_end {report} {
  global groute
  file delete $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set overflow [overflow_of $report]
  puts "groute: $overflow overflow left after the incremental route"
  if {$overflow > $groute(max_overflow)} {
    error "groute: overflow $overflow over $groute(max_overflow)"
  }
}
