# Routing of an ECO on a routed database
#
# Only the nets that an ECO changes lose their wires. Every other net, the
# clock nets among them, keeps the wires of the route stage, and every
# filler stays where it was unless a new or moved cell now stands on it, so
# that the pins beside untouched cells keep their access.

# Fillers
proc save_fillers {} {
  global tech
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $tech(fillers)} {
      set box [$inst getBBox]
      lappend saved [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      odb::dbInst_destroy $inst
    }
  }
  return $saved
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Items by the 10 um bins that their boxes touch, for area searches
set ::eco_bin 10000
proc bin_keys {box} {
  lassign $box x1 y1 x2 y2
  set keys {}
  for {set x [expr {$x1 / $::eco_bin}]} {$x <= $x2 / $::eco_bin} {incr x} {
    for {set y [expr {$y1 / $::eco_bin}]} {$y <= $y2 / $::eco_bin} {incr y} {
      lappend keys $x,$y
    }
  }
  return $keys
}

proc bin_items {items} {
  set bins [dict create]
  foreach {item box} $items {
    foreach key [bin_keys $box] {
      dict lappend bins $key [list $item $box]
    }
  }
  return $bins
}

proc bin_search {bins box} {
  set found {}
  foreach key [bin_keys $box] {
    if {![dict exists $bins $key]} {
      continue
    }
    foreach entry [dict get $bins $key] {
      lassign $entry item other
      if {[boxes_overlap $box $other]} {
        lappend found $item
      }
    }
  }
  return [lsort -unique $found]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Cell boxes by row, keyed by the row's lower edge
proc row_spans {} {
  set block [ord::get_db_block]
  set rows [dict create]
  set height 0
  set base ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$base eq "" || [$box yMin] < $base} {
      set base [$box yMin]
    }
  }
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $base) / $height}]
    set last [expr {([$box yMax] - $base - 1) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend spans [expr {$base + $index * $height}] [list [$box xMin] [$box xMax]]
    }
  }
  return [list $rows $height $spans]
}

# Every filler goes back unless a cell of the ECO stands on it. The places
# that the ECO emptied (a moved or removed cell, a filler that gave way) are
# then filled with the smallest fillers where no cell stands.
proc restore_fillers {saved boxes emptied} {
  global tech
  set block [ord::get_db_block]
  set db [ord::get_db]
  set restored 0
  set index 0
  set items {}
  foreach box $boxes {
    lappend items [incr index] $box
  }
  set bins [bin_items $items]
  foreach entry $saved {
    lassign $entry name master x y orient box
    if {[llength [bin_search $bins $box]]} {
      lappend emptied $box
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }

  set small [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} \
    [lmap name [lrange $tech(fillers) 0 1] {$db findMaster $name}]]
  lassign [row_spans] rows height spans
  set added 0
  foreach box $emptied {
    lassign $box x1 y1 x2 y2
    dict for {row_y row} $rows {
      if {$row_y >= $y2 || $row_y + $height <= $y1} {
        continue
      }
      lassign $row row_x1 row_x2 orient
      set from [expr {max($x1, $row_x1)}]
      set to [expr {min($x2, $row_x2)}]
      set taken [lsort -integer -index 0 [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}]]
      set free {}
      foreach span $taken {
        lassign $span start end
        if {$end <= $from || $start >= $to} {
          continue
        }
        if {$start > $from} {
          lappend free [list $from $start]
        }
        set from [expr {max($from, $end)}]
      }
      if {$from < $to} {
        lappend free [list $from $to]
      }
      foreach span $free {
        lassign $span from to
        foreach filler $small {
          while {$to - $from >= [$filler getWidth]} {
            # An earlier ECO session left fillers of the same names
            set name eco_fill_[incr ::eco_fill_count]
            while {[$block findInst $name] ne "NULL"} {
              set name eco_fill_[incr ::eco_fill_count]
            }
            set inst [odb::dbInst_create $block $filler $name]
            $inst setOrient $orient
            $inst setLocation $from $row_y
            $inst setPlacementStatus PLACED
            dict lappend spans $row_y [list $from [expr {$from + [$filler getWidth]}]]
            set from [expr {$from + [$filler getWidth]}]
            incr added
          }
        }
        if {$from != $to} {
          error "eco: a gap of [expr {$to - $from}] database units is left at $from $row_y"
        }
      }
    }
  }
  return [list $restored $added]
}
set ::eco_fill_count 0

# Signal nets of the cells in the same row within eco(neighbour_reach) um of
# a new or moved cell, of at most eco(neighbour_pins) pins
# A new cell changes the access points of the pins beside it. Clock nets
# and larger nets keep their wires: with every neighbour's net taken, the
# repair route of harq_top/r8 rerouted a scan enable net of 8 pins and
# stopped on one of them, 140 um from the nearest repeater (DRT-1231).
proc neighbour_nets {boxes} {
  global eco
  set block [ord::get_db_block]
  set reach [expr {int($eco(neighbour_reach) * [$block getDbUnitsPerMicron])}]
  set items {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      lappend items $inst [inst_box $inst]
    }
  }
  set bins [bin_items $items]
  set nets {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [list [expr {$x1 - $reach}] [expr {$y1 + 1}] [expr {$x2 + $reach}] [expr {$y2 - 1}]]
    foreach inst [bin_search $bins $area] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getITermCount] <= $eco(neighbour_pins)} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# Nets to route again around a pin that the router refused an access point
# The refused pin's net, and the small nets of the cells beside the pin's
# cell and beside every cell on that net (neighbour_nets). In harq_top/base
# of 12-23 the retry that took the refused net alone (a placement buffer's
# net to eight FIFO entries) restarted the route, which then refused
# nothing more but lost about 70 minutes of passes; taking the pins' close
# surroundings in the same retry gives the router room at all of them.
proc access_nets {inst net} {
  set boxes [list [inst_box $inst]]
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$other getMaster] isCore]} {
      lappend boxes [inst_box $other]
    }
  }
  lsort -unique [concat [list $net] [neighbour_nets $boxes]]
}

# Detailed route of the nets without wires
# The router can refuse a pin of a net that kept its wires an access point
# (DRT-1231) once cells beside it changed. That net and the nets around its
# pins (access_nets) lose their wires and the route starts again, at most
# eco(access_retries) times. A pin refused a second time stops the stage,
# since a wider retry would not give it another access.
proc route_eco {report log} {
  global droute eco
  set block [ord::get_db_block]
  set refused {}
  for {set attempt 0} {1} {incr attempt} {
    file delete $log
    set command [list detailed_route -output_drc $report -verbose 1 -droute_end_iter $droute(end_iter)]
    if {![catch {tee -file $log $command} message]} {
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$message ne "DRT-1231" || $attempt >= $eco(access_retries)
        || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: detailed route stopped ($message)"
    }
    if {$pin in $refused} {
      error "eco: pin $pin refused an access point twice"
    }
    lappend refused $pin
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set nets [access_nets $inst $net]
    puts "eco: no access point at $pin, net [$net getName] and [expr {[llength $nets] - 1}] nets around its pins routed again"
    foreach other $nets {
      if {[$other getWire] ne "NULL"} {
        odb::dbWire_destroy [$other getWire]
      }
    }
  }
}

# A cell's footprint: its master without the threshold voltage flavour, which
# changes neither the layout of its pins nor its wires
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

# Pins of a net as routed: for each pin its cell, footprint and place
proc pins_of {net} {
  set list {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend list [list [$inst getName] [footprint [$inst getMaster]] [$inst getLocation] \
      [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  return [lsort $list]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [pins_of $net]
    }
  }
  return $pins
}

proc cell_places {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient] \
      [inst_box $inst]]
  }
  return $cells
}

# Buffers in a chain from a point near the driver to the loads
# The buffers stand at equal steps on the straight line from (x0 y0) to
# (x1 y1), the last one at (x1 y1), and the loads move to the last output.
# Returns the nets whose pins changed. Names count on from the variable that
# number names.
proc buffer_chain {net loads master prefix number_name x0 y0 x1 y1 count} {
  upvar $number_name number
  set block [ord::get_db_block]
  set changed [list $net]
  set input $net
  for {set step 1} {$step <= $count} {incr step} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$number]
    set output [odb::dbNet_create $block ${prefix}_net_$number]
    if {$buffer eq "NULL" || $output eq "NULL"} {
      error "buffer_chain: ${prefix}_$number exists already"
    }
    if {[$net getSigType] eq "CLOCK"} {
      $output setSigType CLOCK
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]
    $buffer setPlacementStatus PLACED
    lappend changed $output
    set input $output
    incr number
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return $changed
}

# Legalisation and route of an edit made since cell_places and net_pins
# Reports go to files that start with prefix. Returns the router's
# violations.
proc route_changes {cells_before pins_before fillers prefix} {
  # Legalise new and resized cells only
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins were added, removed, resized or moved
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]} {
      lappend changed $net
    }
  }

  # Cells that are new or moved, and the places that moved or removed cells left
  set cells_after [cell_places]
  set boxes {}
  set emptied {}
  set added 0
  dict for {name spot} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend boxes [lindex $spot 3]
      incr added
    } elseif {[lrange [dict get $cells_before $name] 0 2] ne [lrange $spot 0 2]} {
      lappend boxes [lindex $spot 3]
      lappend emptied [lindex [dict get $cells_before $name] 3]
    }
  }
  dict for {name spot} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend emptied [lindex $spot 3]
    }
  }
  set neighbours 0
  foreach net [neighbour_nets $boxes] {
    if {$net ni $changed} {
      lappend changed $net
      incr neighbours
    }
  }
  puts "[file tail $prefix]: $added cells added, [expr {[dict size $cells_before] + $added - [dict size $cells_after]}] removed,\
    [llength $boxes] new or moved, [llength $changed] nets changed of which $neighbours beside new or moved cells"
  global_route_end ${prefix}_congestion.rpt

  # Route the changed nets again
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lassign [restore_fillers $fillers $boxes $emptied] restored filled
  puts "[file tail $prefix]: [llength $fillers] fillers taken out, $restored put back, $filled small ones in the gaps"
  global_connect
  check_placement -verbose
  route_eco ${prefix}_drc.rpt ${prefix}_route.txt
  set violations [detailed_route_num_drvs]
  puts "[file tail $prefix]: $violations violations after detailed route"
  return $violations
}
