# Synthesis: yosys -c flow/stages/synth.tcl, with LEVEL and RUN_DIR set
yosys -import

set level $::env(LEVEL)
set run_dir $::env(RUN_DIR)
source build/tech/tech.tcl
source flow/config/$level.tcl
file mkdir $run_dir

# Cells and macros as black boxes
set all_libs [concat $tech(libs,SS) $tech(macro_libs)]
foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
# The package comes first, then the level's modules (SYNTH_RTL from make).
# Slang elaborates only what the top instantiates, and a hardened lane stays
# a black box at the top.
set sources [concat rtl/harq_pkg.sv [lsort [lsearch -all -inline -not $::env(SYNTH_RTL) rtl/harq_pkg.sv]]]
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design(top)]
foreach module $design(blackboxes) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design(top)

# A hardened block's instance keeps no parameters. Slang hands its local
# constants on as parameters, which no netlist reader accepts on a macro.
foreach module $design(blackboxes) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $cells] {
    setparam -unset $name t:$module
  }
}

# Coarse synthesis with every module kept
# Flat synthesis merges equal registers across units, and timing was better
# with the module boundaries kept. No register is merged into a memory's
# read port: that left copies of the lane's queue pointers without names
# (u_banks._9184_ in harq_lane/r4), which the register proof cannot match.
synth -run :fine -top $design(top) -nordff
if {$synth(keep_hierarchy)} {
  keep_hierarchy
}
synth -run coarse:fine -top $design(top) -nordff
synth -run fine: -top $design(top) -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# No full-adder map: ABC builds faster carry logic on its own.
chformal -remove
delete t:\$print
opt -purge

# Registers named after their outputs
splitnets
yosys rename -wire t:\$_*DFF*_
opt_clean

# Flops
set seq_lib [lsearch -inline -glob $tech(synth_libs) *SEQ*]
set dont_use_args {}
foreach cell $tech(synth_dont_use) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic, timed for the clock
set constraints $run_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $tech(port_buffer)"
puts $channel "set_load 3.9"
close $channel
set lib_args {}
foreach lib $tech(synth_libs) {
  lappend lib_args -liberty $lib
}
abc -script flow/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $synth(period_ps)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf $tech(port_buffer) A Y

# Checks
# An asynchronous flop is legal only in the reset synchronizers.
select -assert-none */t:DFFASRHQN* harq_reset_sync*/* %d
tee -o $run_dir/synth_check.txt check -mapped
check -assert -mapped
set stat_libs {}
foreach lib $all_libs {
  lappend stat_libs -liberty $lib
}
tee -o $run_dir/synth_stat.txt stat -top $design(top) {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $run_dir/1_synth.v
