# Top plan: four lanes around a horizontal spine, spine SRAMs against its north side
#
# North lanes are R0 and south lanes MX, so every lane's port edge faces the
# spine. The west cap holds the input stages and the east cap the decoder
# clock domain. Below the spine SRAMs a corridor with every layer free
# carries the east-west traffic.

# Lanes, NW, NE, SW and SE in index order
set lanes {}
set srams {}
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "harq_lane"} {
    lappend lanes $inst
  } else {
    lappend srams $inst
  }
}
if {[llength $lanes] != 4} {
  error "plan: expected 4 lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set halo $floorplan(macro_halo)
set margin $floorplan(core_margin)

# Outline
# The lanes and the spine set the height, and the die area goal the width,
# so the caps take what the goal leaves beside the lanes.
set height [expr {2 * $lane_height + $floorplan(spine_height)}]
set height [expr {ceil($height / 0.54) * 0.54}]
set width [expr {$floorplan(die_area) / ($height + 2 * $margin) - 2 * $margin}]
set width [expr {floor($width / 0.108) * 0.108}]
set cap_width [expr {($width - 2 * $lane_width - $floorplan(lane_channel)) / 2.0}]
puts [format "plan: core %.3f x %.3f um (%.3f:1), caps %.2f um" $width $height [expr {$width / $height}] $cap_width]
if {$cap_width < $floorplan(min_cap_width)} {
  error [format "plan: caps of %.2f um, under %.1f um" $cap_width $floorplan(min_cap_width)]
}

initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $tech(tracks)

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Lanes
set west_x [snap [expr {$margin + $cap_width}] $margin 0.054]
set east_x [snap [expr {$west_x + $lane_width + $floorplan(lane_channel)}] $margin 0.054]
set south_y $margin
set spine_y0 [expr {$margin + $lane_height}]
set spine_y1 [expr {$spine_y0 + $floorplan(spine_height)}]
set north_y $spine_y1
set places [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach lane $lanes spot $places {
  lassign $spot x y orient
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orient
  $lane setPlacementStatus FIRM
}

# Spine SRAMs
# West to east: the descriptor table (pins west, toward the input stages),
# the link table (pins east, toward the allocator), then the pool banks in
# facing pairs. All stand against the spine's north side.
set order {}
foreach master {fakeram7_128x64 fakeram7_256x32 fakeram_256x64} {
  foreach inst $srams {
    if {[[$inst getMaster] getName] eq $master} {
      lappend order $inst
    }
  }
}
if {[llength $order] != [llength $srams]} {
  error "plan: unknown SRAM in the spine"
}
set orients {}
set pool_index 0
foreach inst $order {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 {lappend orients R0}
    fakeram7_256x32 {lappend orients MY}
    default {
      lappend orients [expr {$pool_index % 2 ? "R0" : "MY"}]
      incr pool_index
    }
  }
}
set row_width 0.0
foreach inst $order orient $orients {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu) + $floorplan(macro_gap)}]
}
set row_width [expr {$row_width + $floorplan(pool_channel) * ($pool_index / 2) - $floorplan(macro_gap)}]
set x [expr {$margin + ($width - $row_width) / 2.0}]
set previous ""
foreach inst $order orient $orients {
  set master [$inst getMaster]
  set sram_width [expr {[$master getWidth] / double($dbu)}]
  set sram_height [expr {[$master getHeight] / double($dbu)}]
  if {$previous eq "MY" && $orient eq "R0" && [string match fakeram_* [$master getName]]} {
    set x [expr {$x + $floorplan(pool_channel) - $floorplan(macro_gap)}]
  }
  set y [expr {$margin + floor(($spine_y1 - $halo - $sram_height - $margin) / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list [snap $x $margin 0.054] $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_width + $floorplan(macro_gap)}]
  set previous $orient
}

# Corridor
set lowest [expr {$spine_y1}]
foreach inst $order {
  set lowest [expr {min($lowest, [[$inst getBBox] yMin] / double($dbu))}]
}
set corridor [expr {$lowest - $spine_y0}]
puts [format "plan: corridor %.2f um under the spine SRAMs" $corridor]
if {$corridor < $floorplan(corridor)} {
  error "plan: corridor under $floorplan(corridor) um"
}

# Pins
# Inputs on the west edge and outputs on the east, both beside the spine.
# Status, clock, reset and scan control leave through the south channel.
# Scan data enters west and leaves east, beside the channels it serves.
set channel_x0 [expr {$west_x + $lane_width}]
set channel_x1 $east_x
set groups [list \
  left [list [expr {$spine_y0 - 30}] [expr {$spine_y1 + 30}]] {in_* scan_in*} \
  right [list [expr {$spine_y0 - 30}] [expr {$spine_y1 + 30}]] {out_* ldpc_* scan_out*} \
  bottom [list $channel_x0 $channel_x1] {status_* clk rst_n scan_en scan_mode}]
set named {}
foreach {edge span patterns} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $named $name] >= 0} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        lappend named $name
        break
      }
    }
  }
  lassign $span from to
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}
if {[llength $named] != [llength [$block getBTerms]]} {
  error "plan: [expr {[llength [$block getBTerms]] - [llength $named]}] ports in no pin group"
}
place_pins -hor_layers $floorplan(pin_layer_h) -ver_layers $floorplan(pin_layer_v) \
  -min_distance $floorplan(pin_spacing_tracks) -min_distance_in_tracks \
  -exclude top:*
