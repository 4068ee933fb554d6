# Unit R and C for the pre-route estimate, fitted to OpenRCX on a routed database (openroad)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

source flow/stages/common.tcl

if {![info exists ::env(REPORT_DIR)]} {
  fail "REPORT_DIR is not set"
}
set report_dir $::env(REPORT_DIR)
set data_dir $report_dir/$level
set fit_file [setting FIT_FILE $report_dir/layer_rc_fit.tcl]
set sdc [setting SDC constraints/${level}_func.sdc]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach file [list $run_dir/final.odb $sdc $rules] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $data_dir
set started [clock seconds]

load_stage final SS
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_parasitics

# Routed length per layer and vias per cut layer
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set decoder [odb::dbWireDecoder]
set channel [open $data_dir/nets.txt w]
puts $channel "# $level $run_dir/final.odb signal_top $design(signal_top)"
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  incr routed
  set lengths [dict create]
  set vias [dict create]
  set layer ""
  set last ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
      set layer ""
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $step / $dbu}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set cut V[string range [[$via getBottomLayer] getName] 1 end]
      dict incr vias $cut
      set layer [[$decoder getLayer] getName]
    }
  }
  puts $channel [join [list [$net getName] $lengths $vias] \t]
}
close $channel
if {$routed == 0} {
  fail "$run_dir/final.odb has no routed net"
}
puts "fit: $routed routed nets measured after [expr {[clock seconds] - $started}] s"

# With REFIT=0 the fit in FIT_FILE is kept as it is and only the clock
# arrivals below are measured on it.
set refit [setting REFIT 1]
if {!$refit && ![file readable $fit_file]} {
  fail "cannot read $fit_file"
}

if {$refit} {
  # Estimates
  # Two more estimates with unit wire RC give each net's Steiner length as its
  # total C. Vertical wires get one more unit of R than horizontal ones, which
  # splits the length by direction. Clock RC is set apart by two more units of
  # R, because the estimate gives it only to part of the clock tree: the nets
  # to register clock pins take the signal RC. The first of the two keeps the
  # via stacks at the pins and the second has none, so their difference is the
  # via R that any wire RC gets.
  estimate_parasitics -placement -spef_file $data_dir/estimate.spef
  set_wire_rc -signal -h_resistance 1 -v_resistance 2 -h_capacitance 1 -v_capacitance 1
  set_wire_rc -clock -h_resistance 3 -v_resistance 4 -h_capacitance 1 -v_capacitance 1
  estimate_parasitics -placement -spef_file $data_dir/vias.spef
  for {set number 1} {$number <= 8} {incr number} {
    set_layer_rc -via V$number -resistance 0
  }
  estimate_parasitics -placement -spef_file $data_dir/steiner.spef
  puts "fit: estimates written after [expr {[clock seconds] - $started}] s"
}

# Extraction
extract_parasitics -ext_model_file $rules
write_spef $data_dir/rcx.spef
puts "fit: extracted after [expr {[clock seconds] - $started}] s"

if {$refit} {
  # Fit over this level and the levels named in FIT_DATA
  set folders [concat [setting FIT_DATA ""] [list $data_dir]]
  set python [setting PYTHON_EXE python3]
  set status [catch {exec $python scripts/fit_layer_rc.py --tech build/tech/tech.tcl --fit $fit_file \
    --report $report_dir/layer_rc_fit.rpt {*}$folders 2>@1} output]
  puts $output
  if {$status} {
    fail "no fit from $folders"
  }
}

# Clock arrival on the fitted estimate against extraction
# The estimate still gives the clock later arrivals than OpenRCX once the
# unit RC fits, so the mean arrival of the registers and, at the top, of the
# lane clock pins is measured on both, and their ratios go into a file of
# their own for the top's tree step.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    fail "no clock arrival to measure"
  }
  return [expr {$total / $count}]
}
set registers {}
set lane_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "harq_lane"} {
    lappend lane_pins $pin
  } elseif {![string match fakeram* $master]} {
    lappend registers $pin
  }
}
source $fit_file
set_wire_parasitics
estimate_parasitics -placement
set estimated [list [mean_arrival $registers]]
if {[llength $lane_pins]} {
  lappend estimated [mean_arrival $lane_pins]
}
read_spef $data_dir/rcx.spef
set extracted [list [mean_arrival $registers]]
if {[llength $lane_pins]} {
  lappend extracted [mean_arrival $lane_pins]
}
set clock_file [setting CLOCK_FIT_FILE $report_dir/clock_arrival_fit.tcl]
set channel [open $clock_file w]
puts $channel "# Generated by scripts/fit_layer_rc.tcl from $run_dir on the fit of $fit_file, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $channel ""
puts $channel [format "# Mean clock arrival at SS on %s, estimated against extracted: registers %.1f and %.1f ps%s" \
  $run_dir [lindex $estimated 0] [lindex $extracted 0] \
  [expr {[llength $lane_pins] ? [format ", lane clock pins %.1f and %.1f ps" [lindex $estimated 1] [lindex $extracted 1]] : ""}]]
puts $channel [format "set tech(fit,clock_scale,%s) %.4f" $level [expr {[lindex $extracted 0] / [lindex $estimated 0]}]]
if {[llength $lane_pins]} {
  puts $channel [format "set tech(fit,lane_pin_scale,%s) %.4f" $level [expr {[lindex $extracted 1] / [lindex $estimated 1]}]]
}
close $channel
puts "fit: clock arrival estimated [join $estimated { and }] ps, extracted [join $extracted { and }] ps, $clock_file"
puts "fit: took [expr {[clock seconds] - $started}] s, $fit_file and $report_dir/layer_rc_fit.rpt"
