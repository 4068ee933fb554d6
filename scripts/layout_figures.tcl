# SLVT share and utilization of a level (openroad)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

source flow/stages/common.tcl

# Database, by default the latest of the run
set stage ""
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
} else {
  foreach candidate {final 8_grt 7_hold 7_cts 6_place} {
    if {[file exists $run_dir/$candidate.odb]} {
      set stage $candidate
      break
    }
  }
}
if {$stage eq "" || ![file readable $run_dir/$stage.odb]} {
  puts "FAIL: no database [expr {$stage eq "" ? "" : "$stage "}]in $run_dir"
  exit 1
}
if {![file readable $run_dir/3_floorplan.odb]} {
  puts "FAIL: no floorplan database $run_dir/3_floorplan.odb"
  exit 1
}

# Limits
# The partition starts at 56% for die cost. The specification sets no
# utilization for the top, whose core is mostly lanes.
set slvt_limit $tech(slvt_cap)
set starting_limit [dict create harq_lane 0.56]

# Areas of a block in um2: cells, macros and core. Fillers, decaps and taps
# are left out. With plain set, a scan flop counts at the area of the flop it
# replaced.
proc areas {block plain} {
  global tech
  set dbu [expr {double([$block getDefUnits])}]
  set db [[$block getChip] getDb]
  set twins [dict create]
  if {$plain} {
    foreach {flop scan_flop} $tech(scan_map) {
      dict set twins $scan_flop $flop
    }
  }
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set macros [expr {$macros + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
      continue
    }
    if {[$master getType] ne "CORE" || $name in $tech(fillers)} {
      continue
    }
    if {[dict exists $twins $name]} {
      set master [$db findMaster [dict get $twins $name]]
      if {$master eq "NULL"} {
        error "no plain flop [dict get $twins $name] for $name"
      }
    }
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
  if {$core_area <= 0} {
    error "[$block getName] has no core area"
  }
  return [list $cells $macros $core_area]
}

# Starting utilization
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $run_dir/3_floorplan.odb
lassign [areas [[$start_db getChip] getBlock] 1] cells macros core_area
set starting [expr {($cells + $macros) / $core_area}]

# Stage database
read_db $run_dir/$stage.odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "FAIL: $run_dir/$stage.odb holds [$block getName], not $level"
  exit 1
}
lassign [areas $block 0] stage_cells stage_macros stage_core
set utilization [expr {($stage_cells + $stage_macros) / $stage_core}]

# Vt classes
set counts [dict create total 0]
foreach {vt tag} $tech(vt_classes) {
  dict set counts $vt 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $tech(fillers)} {
    continue
  }
  dict incr counts total
  foreach {vt tag} $tech(vt_classes) {
    if {[string match *_ASAP7_75t_$tag [$master getName]]} {
      dict incr counts $vt
    }
  }
}
set total [dict get $counts total]
if {$total == 0} {
  puts "FAIL: $run_dir/$stage.odb holds no standard cell"
  exit 1
}
set slvt [expr {double([dict get $counts SLVT]) / $total}]

# Figures
puts [format "layout: %s, %s" $level $run_dir/$stage.odb]
puts [format "%-34s %12s %12s" figure value limit]
puts [format "%-34s %12d %12s" cells $total -]
foreach {vt tag} $tech(vt_classes) {
  set share [expr {100.0 * [dict get $counts $vt] / $total}]
  set limit [expr {$vt eq "SLVT" ? [format "%.1f%%" [expr {100 * $slvt_limit}]] : "-"}]
  puts [format "%-34s %11.1f%% %12s" "$vt cells ([dict get $counts $vt])" $share $limit]
}
puts [format "%-34s %12.1f %12s" "core area (um2)" $stage_core -]
puts [format "%-34s %12.1f %12s" "macro area (um2)" $stage_macros -]
puts [format "%-34s %12.1f %12s" "cell area at $stage (um2)" $stage_cells -]
puts [format "%-34s %11.1f%% %12s" "utilization at $stage" [expr {100 * $utilization}] -]
puts [format "%-34s %12.1f %12s" "cell area before scan (um2)" $cells -]
if {[dict exists $starting_limit $level]} {
  set limit [dict get $starting_limit $level]
  puts [format "%-34s %11.1f%% %11.1f%%" "starting utilization" [expr {100 * $starting}] [expr {100 * $limit}]]
  if {$starting > $limit} {
    fail [format "starting utilization %.2f%% is above %.0f%%" [expr {100 * $starting}] [expr {100 * $limit}]]
  }
} else {
  puts [format "%-34s %11.1f%% %12s" "starting utilization" [expr {100 * $starting}] "no target"]
}
if {$slvt > $slvt_limit} {
  fail [format "SLVT share %.1f%% is above %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_limit}]]
}

if {$failures} {
  puts "layout: $level FAILED, $failures failures"
  exit 1
}
puts "layout: $level passed"
