# Technology setup from the installed ASAP7 kit: tclsh make_tech.tcl OUT_DIR
#
# Everything here is read from the kit at build time. The setup only removes
# cells or tightens limits, and never edits a kit file.

set out_dir [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set root [file normalize [file dirname [info script]]/../..]

file mkdir $out_dir/lib

proc read_text {path} {
  if {[string match *.gz $path]} {
    set channel [open "|gzip -dc $path" r]
  } else {
    set channel [open $path r]
  }
  set text [read $channel]
  close $channel
  return $text
}

# Liberty, unpacked
# Yosys and ABC read plain text only, so every standard cell library is
# unpacked into the build folder unchanged.
set vt_classes {LVT L RVT R SLVT SL}
set corners {SS TT FF}
set libs [dict create]
foreach corner $corners {
  foreach {vt tag} $vt_classes {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]
      set found [lsort $found]
      if {[llength $found] == 0} {
        error "no $family $vt $corner library in $lib_dir"
      }
      # Take the oldest release where the kit ships two, as its own flow does
      set source [lindex $found 0]
      set name [file rootname [file tail $source]]
      if {![string match *.lib $name]} {
        set name [file tail $source]
      }
      set target $out_dir/lib/$name
      if {![file exists $target]} {
        set channel [open $target w]
        puts -nonewline $channel [read_text $source]
        close $channel
      }
      dict lappend libs $corner $target
    }
  }
}

# Cells by library
set cells [dict create]
foreach path [dict get $libs SS] {
  set text [read_text $path]
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text] {
    dict set cells $name $path
  }
}

# Sequential cells and their scan twins
# A flop is usable only when a scan flop exists with the same clock edge and
# the same output, and neither has a set or clear. DFFHQx4 fails this (its Q
# has no scan twin), as do the latches and DFFASRHQNx1.
set sequential [dict create]
foreach {vt tag} $vt_classes {
  set path [lsearch -inline -glob [dict get $libs SS] *SEQ_${vt}_SS*]
  set text [read_text $path]
  set starts [regexp -all -indices -inline {\n  cell \(([A-Za-z0-9_]+)\)} $text]
  set count [expr {[llength $starts] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set whole [lindex $starts [expr {2 * $index}]]
    set name_span [lindex $starts [expr {2 * $index + 1}]]
    set name [string range $text {*}$name_span]
    set first [lindex $whole 0]
    if {$index + 1 < $count} {
      set last [lindex [lindex $starts [expr {2 * $index + 2}]] 0]
    } else {
      set last [string length $text]
    }
    set body [string range $text $first $last]
    set kind ""
    if {[regexp {\n\s*ff\s*\(} $body]} {
      set kind flop
    } elseif {[regexp {\n\s*latch\s*\(} $body]} {
      set kind latch
    } elseif {[regexp {statetable|clock_gating_integrated_cell} $body]} {
      set kind gate
    }
    if {$kind eq ""} {
      continue
    }
    set edge ""
    regexp {clocked_on\s*:\s*"([^"]+)"} $body -> edge
    set asynchronous [regexp {\n\s*(clear|preset)\s*:} $body]
    set outputs {}
    foreach {match pin} [regexp -all -inline {pin\s*\((Q|QN)\)} $body] {
      lappend outputs $pin
    }
    set scan [regexp {pin\s*\(SI\)} $body]
    dict set sequential $name [dict create kind $kind edge $edge \
      asynchronous $asynchronous outputs [lsort -unique $outputs] scan $scan]
  }
}

set scan_signatures {}
dict for {name facts} $sequential {
  if {[dict get $facts kind] eq "flop" && [dict get $facts scan]} {
    lappend scan_signatures [list [dict get $facts edge] [dict get $facts outputs]]
  }
}

set no_scan_twin {}
set scan_map {}
dict for {name facts} $sequential {
  if {[dict get $facts scan]} {
    continue
  }
  if {[dict get $facts kind] eq "gate"} {
    continue
  }
  set signature [list [dict get $facts edge] [dict get $facts outputs]]
  if {[dict get $facts kind] eq "latch" || [dict get $facts asynchronous] ||
      $signature ni $scan_signatures} {
    lappend no_scan_twin $name
    continue
  }

  # Same drive and Vt, rising edge only (the design has no falling-edge flop)
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive tag]} {
    set twin SDFHx${drive}_ASAP7_75t_$tag
    if {![dict exists $sequential $twin]} {
      error "$name has no $twin"
    }
    lappend scan_map $name $twin
  }
}

# Don't-use
# The kit's own list (weak xp and x1p cells, scan flops and clock gates, which
# the flow places itself) plus every flop without a scan twin. The reset
# synchronizers alone need an asynchronous clear, so synthesis may map them
# to DFFASRHQNx1, and it checks that no other module gets one. Those flops
# stay out of the chains.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set reset_flops [lsearch -all -inline -glob $no_scan_twin DFFASRHQN*]
set synth_dont_use [concat $kit_dont_use [lsort [lsearch -all -inline -not -glob $no_scan_twin DFFASRHQN*]]]

# After the scan swap the scan flops may be resized, so they leave the list.
set place_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* ICG*} [lsort $no_scan_twin]]

# Named cells, checked against the libraries
set primary L
set clock_buffers [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx12f_ASAP7_75t_$primary]
set clock_root_buffer BUFx12f_ASAP7_75t_$primary
set clock_gate ICGx1_ASAP7_75t_R
set tie_high [list TIEHIx1_ASAP7_75t_$primary H]
set tie_low [list TIELOx1_ASAP7_75t_$primary L]
set tap_cell TAPCELL_ASAP7_75t_$primary
set port_buffer BUFx2_ASAP7_75t_$primary
set hold_buffer BUFx2_ASAP7_75t_$primary
set fillers {}
foreach {vt tag} $vt_classes {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${base}_ASAP7_75t_$tag
  }
}
foreach cell [concat $clock_buffers [list $clock_gate [lindex $tie_high 0] [lindex $tie_low 0] $port_buffer]] {
  if {![dict exists $cells $cell]} {
    error "$cell is not in the kit's libraries"
  }
}

# LEF
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach {vt tag} $vt_classes {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach path [concat [list $tech_lef] $cell_lefs] {
  if {![file exists $path]} {
    error "missing $path"
  }
}
set lef_text [read_text [lindex $cell_lefs 0]]
foreach cell [list $tap_cell] {
  if {![regexp "MACRO $cell\n" $lef_text]} {
    error "$cell is not in [lindex $cell_lefs 0]"
  }
}

# Macros used by the design
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Layers
# Signal layers per level come from the locked limits. M1 carries cell pins
# and rails, so routing starts on M2. M8 and M9 carry only power.
set signal_top [dict create]
foreach level {harq_lane harq_top} {
  set text [read_text $root/signoff/$level.limits.toml]
  if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M[0-9])"} $text -> layer]} {
    error "no routing top_layer in $level.limits.toml"
  }
  dict set signal_top $level $layer
}

# Per-layer unit R from the kit's extraction rules (RESOVER at minimum width),
# and unit C from the kit's own correlation for M1 to M7. M8 and M9 have no C
# of their own there, and they carry only power straps, so they take M7's.
set rules [read_text $platform/rcx_patterns.rules]
set layer_r [dict create]
for {set number 1} {$number <= 9} {incr number} {
  if {![regexp "Metal $number RESOVER 0\nDIST count \[0-9\]+ width \[0-9.\]+\n\[0-9.\]+ \[0-9.\]+ \[0-9.\]+ (\[0-9.eE+-\]+)" $rules -> value]} {
    error "no RESOVER for metal $number in rcx_patterns.rules"
  }
  dict set layer_r M$number $value
}
set kit_rc [read_text $platform/setRC.tcl]
set layer_c [dict create]
set via_r [dict create]
foreach {match layer value} [regexp -all -inline -line {^set_layer_rc -layer (M[0-9]) -resistance \S+ -capacitance (\S+)} $kit_rc] {
  dict set layer_c $layer $value
}
foreach {match via value} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $kit_rc] {
  dict set via_r $via $value
}
foreach layer {M8 M9} {
  dict set layer_c $layer [dict get $layer_c M7]
}

# Written setup
set channel [open $out_dir/tech.tcl w]
puts $channel "# Generated by flow/tech/make_tech.tcl from $platform"
puts $channel ""
puts $channel "set tech(platform) [list $platform]"
puts $channel "set tech(tech_lef) [list $tech_lef]"
puts $channel "set tech(cell_lefs) [list $cell_lefs]"
puts $channel "set tech(macros) [list $macros]"
puts $channel "set tech(macro_lefs) [list $macro_lefs]"
puts $channel "set tech(macro_libs) [list $macro_libs]"
foreach corner $corners {
  puts $channel "set tech(libs,$corner) [list [dict get $libs $corner]]"
}
puts $channel "set tech(synth_libs) [list [lsearch -all -inline -glob [dict get $libs SS] *_LVT_*]]"
puts $channel ""
puts $channel "set tech(vt_classes) [list $vt_classes]"
puts $channel "set tech(slvt_cap) 0.25"
puts $channel "set tech(synth_dont_use) [list $synth_dont_use]"
puts $channel "set tech(place_dont_use) [list $place_dont_use]"
puts $channel "set tech(no_scan_twin) [list [lsort $no_scan_twin]]"
puts $channel "set tech(reset_flops) [list $reset_flops]"
puts $channel "set tech(scan_map) [list $scan_map]"
puts $channel ""
puts $channel "set tech(clock_buffers) [list $clock_buffers]"
puts $channel "set tech(clock_root_buffer) $clock_root_buffer"
puts $channel "set tech(clock_gate) $clock_gate"
puts $channel "set tech(tie_high) [list $tie_high]"
puts $channel "set tech(tie_low) [list $tie_low]"
puts $channel "set tech(tap_cell) $tap_cell"
puts $channel "set tech(port_buffer) $port_buffer"
puts $channel "set tech(hold_buffer) $hold_buffer"
puts $channel "set tech(fillers) [list $fillers]"
puts $channel "set tech(site) asap7sc7p5t"
puts $channel "set tech(tracks) [list $platform/openRoad/make_tracks.tcl]"
puts $channel ""
puts $channel "set tech(signal_bottom) M1"
puts $channel "set tech(route_bottom) M2"
puts $channel "set tech(clock_bottom) M4"
dict for {level layer} $signal_top {
  puts $channel "set tech(signal_top,$level) $layer"
}
puts $channel "set tech(power_layers) {M8 M9}"
dict for {layer value} $layer_r {
  puts $channel "set tech(r,$layer) $value"
  puts $channel "set tech(c,$layer) [dict get $layer_c $layer]"
}
dict for {via value} $via_r {
  puts $channel "set tech(r,$via) $value"
}

# Unit R and C for the pre-route estimate, fitted to OpenRCX on our own
# routed databases, where a fit has been made
set fit $root/flow/tech/layer_rc_fit.tcl
if {[file exists $fit]} {
  puts $channel ""
  puts -nonewline $channel [read_text $fit]
}
close $channel

# Summary for the log
puts "tech: [dict size $cells] cells at SS, [llength $no_scan_twin] without a scan twin"
puts "tech: no scan twin: [lsort $no_scan_twin]"
puts "tech: scan map: $scan_map"
puts "tech: signal layers [dict get $signal_top harq_lane] (lane), [dict get $signal_top harq_top] (top)"
