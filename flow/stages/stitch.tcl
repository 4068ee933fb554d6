# Scan chains, stitched by location after global placement
#
# Each clock domain gets its share of the chains. A domain's flops are cut
# into vertical strips of equal count, one strip a chain. Inside a strip the
# chain takes the flops of one clock branch (the cell that drives their
# clock net, a clock gate or the root) after another, from south to north by
# their mean, each branch in a snake up and down. SDFH has only QN, so every
# stage inverts.
#
# A hop between two branches is a hold path with the skew of two clock gates
# and the derate of their unshared tree on a bare clock-to-output: on
# harq_top/r9, stitched by location alone, 2,429 of the 3,150 endpoints that
# hold repair mended after the tree were such hops, 1,658 of them between
# FIFO entries of the gather behind different gates, and none of the 1,179
# hops inside one branch needed a buffer.

set block [ord::get_db_block]

# The cell that drives a flop's clock net, or the port
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

# Chains per domain, in proportion to its flops, at least one each
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(round($scan(chains) * [llength $flops] / double($total))))}]
  dict set shares $clock $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {clock flops} $domains {llength $flops}]] 0]
dict incr shares $largest [expr {$scan(chains) - $given}]

# Stitch
set chain $scan(first_chain)
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set per_chain [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $by_x [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]
    set branches [dict create]
    foreach flop $members {
      dict lappend branches [clock_branch $flop] $flop
    }
    set ranked {}
    dict for {branch flops} $branches {
      set sum 0
      foreach flop $flops {
        incr sum [lindex [$flop getLocation] 1]
      }
      lappend ranked [list [expr {$sum / double([llength $flops])}] $branch]
    }
    set order {}
    set upward 1
    foreach entry [lsort -real -index 0 $ranked] {
      set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} \
        [dict get $branches [lindex $entry 1]]]
      set order [concat $order [expr {$upward ? $flops : [lreverse $flops]}]]
      set upward [expr {!$upward}]
    }

    # A chain must not end on a synchronizer's first stage, so the last flop
    # that is not one moves to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *first_stage* [[lindex $order $index] getName]]} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        break
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan ports for chain $chain"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_net_$chain"]
      $scan_in connect $previous
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low. Its old driver goes when nothing else reads it.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set readers 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr readers
        }
      }
      if {$readers == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
