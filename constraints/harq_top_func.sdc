# harq_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Decoder clock
create_clock -name ldpc_clk -period 833 [get_ports ldpc_clk]
set_clock_uncertainty -setup 25 [get_clocks ldpc_clk]
set_clock_uncertainty -hold 8 [get_clocks ldpc_clk]

# Scan held off
# Both are tied low outside the block in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Input channels
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 360 [get_ports {in_valid* in_llr* in_tag*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid* in_llr* in_tag*}]
set_output_delay {*}$core -max 360 [get_ports in_ready*]
set_output_delay {*}$core -min 0 [get_ports in_ready*]

# Output channels
set decoder [at_mean_arrival ldpc_clk]
set_output_delay {*}$decoder -max 375 [get_ports {out_valid* out_llr*}]
set_output_delay {*}$decoder -min 0 [get_ports {out_valid* out_llr*}]
set_input_delay {*}$decoder -max 375 [get_ports out_ready*]
set_input_delay {*}$decoder -min 0 [get_ports out_ready*]

# Pool status
set_output_delay {*}$core -max 455 [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]

# Scan ports
# They are idle in functional mode, and the lanes' chains cross the die to
# reach them, so only a tenth of the period is left outside.
# The last chain holds the ldpc_clk flops, so its ports are timed against
# that clock. Against clk they were bound only by the crossing limit, which
# ignores the capture clock's latency. A port takes one input or output delay
# only, because one with a reference pin can't be replaced later.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 91 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 91 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$decoder -max 91 [get_ports {scan_in[39]}]
set_input_delay {*}$decoder -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$decoder -max 91 [get_ports {scan_out[39]}]
set_output_delay {*}$decoder -min 0 [get_ports {scan_out[39]}]

# Resets
# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so only a bound of one period to the first stage is kept.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports ldpc_rst_n]
set_false_path -hold -from [get_ports ldpc_rst_n]

# Clock crossing
# The output FIFO's Gray pointers and the core reset cross through two-flop
# synchronizers, and its words are read only after their pointer has crossed.
# We bound every crossing to the shorter period so that a pointer's bits can
# never arrive a cycle apart, and drop hold, which has no meaning there.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ldpc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ldpc_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ldpc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ldpc_clk] -to [get_clocks clk]
