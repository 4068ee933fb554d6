# Lane plan: banks in facing pairs on the north side, ports on the south edge
#
# A facing pair is a mirrored bank (pins east) and a plain bank (pins west)
# across a pin channel. The row layout puts the four pairs side by side, and
# the pairs layout stacks two rows of two pairs with a channel between them.

# Banks in index order
# A page stream visits every bank in turn, for the unpacker in the west as for
# the packer in the east, so no bank has a side of its own.
set banks {}
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  lappend banks [$block findInst $name]
}
if {[llength $banks] != 8} {
  error "plan: expected 8 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set halo $floorplan(macro_halo)

# Bank block
set pair_width [expr {2 * $bank_width + $floorplan(pin_channel)}]
if {$floorplan(macro_layout) eq "row"} {
  set pair_columns 4
  set pair_rows 1
} else {
  set pair_columns 2
  set pair_rows 2
}
set block_width [expr {$pair_columns * $pair_width + ($pair_columns - 1) * $floorplan(pair_gap)}]
set block_height [expr {$pair_rows * $bank_height + ($pair_rows - 1) * $floorplan(row_gap)}]

# Outline
# Start from the target utilization and aspect. The banks need the width, and
# the logic needs a band of at least 20 um under them to cross the lane.
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set width [expr {sqrt($core_area * $floorplan(plan_aspect))}]
set height [expr {$core_area / $width}]
if {$width < $block_width + 2 * $halo} {
  set width [expr {$block_width + 2 * $halo}]
  set height [expr {$core_area / $width}]
}
if {$height < $block_height + $halo + $floorplan(logic_band)} {
  set height [expr {$block_height + $halo + $floorplan(logic_band)}]
  set width [expr {$core_area / $height}]
}

# Even rows, so that the mirrored lanes at the top see the same rails
set row_pair 0.54
set site_pair 0.108
set width [expr {ceil($width / $site_pair) * $site_pair}]
set height [expr {ceil($height / $row_pair) * $row_pair}]
puts [format "plan: %s layout, core %.3f x %.3f um (%.2f:1), utilization %.1f%%" \
  $floorplan(macro_layout) $width $height [expr {$width / $height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# The die leaves a margin round the core so that the edge rails and their
# vias stay inside it.
set margin $floorplan(core_margin)
initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $tech(tracks)

# Banks
# Bank 2p is mirrored and bank 2p+1 is not, so their pins face each other.
# Corners snap to the site and row grid.
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
set left_edge [expr {$margin + ($width - $block_width) / 2.0}]
set top_edge [expr {$margin + $height - $halo - $bank_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set column [expr {$pair % $pair_columns}]
  set row [expr {$pair / $pair_columns}]
  set x [snap [expr {$left_edge + $column * ($pair_width + $floorplan(pair_gap))}] $margin 0.054]
  set y [snap [expr {$top_edge - $row * ($bank_height + $floorplan(row_gap))}] $margin 0.27]
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] \
    -location [list [snap [expr {$x + $bank_width + $floorplan(pin_channel)}] $margin 0.054] $y] -orientation R0

  # The channel is kept free for the pin escapes. A soft blockage keeps the
  # global placer out, and leaves room for the hold buffers that repair adds.
  set channel_x [expr {round(($x + $bank_width) * $dbu)}]
  set channel_y [expr {round($y * $dbu)}]
  set blockage [odb::dbBlockage_create $block $channel_x $channel_y \
    [expr {$channel_x + round($floorplan(pin_channel) * $dbu)}] \
    [expr {$channel_y + round($bank_height * $dbu)}]]
  $blockage setSoft
}
foreach bank $banks {
  $bank setPlacementStatus FIRM
}

# Pins
# Inputs at the west end, outputs at the east end, and the pool, page, clock,
# reset and scan ports between them, all on the south edge facing the spine.
set named {}
foreach {group span patterns} $floorplan(pin_groups) {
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
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr {$margin + $from * $width}]-[expr {$margin + $to * $width}]
}
if {[llength $named] != [llength [$block getBTerms]]} {
  error "plan: [expr {[llength [$block getBTerms]] - [llength $named]}] ports in no pin group"
}
place_pins -hor_layers M4 -ver_layers $floorplan(pin_layer) \
  -min_distance $floorplan(pin_spacing_tracks) -min_distance_in_tracks \
  -exclude top:* -exclude left:* -exclude right:*
