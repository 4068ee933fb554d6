# harq_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ldpc_clk -period 10000 [get_ports ldpc_clk]
set_clock_uncertainty -setup 300 [get_clocks ldpc_clk]
set_clock_uncertainty -hold 8 [get_clocks ldpc_clk]

# Shift held on
# The tester holds both high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Port budgets
# Shift runs at 100 MHz, so 40% of the period is left outside on each side.
set core [at_mean_arrival clk]
set decoder [at_mean_arrival ldpc_clk]
# The last scan chain holds the ldpc_clk flops, so its ports count from that
# clock, and the others from clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {in_valid* in_llr* in_tag*}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {in_ready* status_*}] [get_ports $core_scan_out]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$decoder -max 4000 [get_ports {out_ready* scan_in[39]}]
set_input_delay {*}$decoder -min 0 [get_ports {out_ready* scan_in[39]}]
set_output_delay {*}$decoder -max 4000 [get_ports {out_valid* out_llr* scan_out[39]}]
set_output_delay {*}$decoder -min 0 [get_ports {out_valid* out_llr* scan_out[39]}]

# Resets
# In shift mode the reset pins drive the logic straight past the
# synchronizers, so they are held like any port and bounded to one period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ldpc_rst_n}]
set_false_path -hold -from [get_ports {rst_n ldpc_rst_n}]

# Clock crossing
# The two clocks stay unrelated in shift, and no chain mixes them, so the
# functional crossings keep a bound of one shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ldpc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ldpc_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ldpc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ldpc_clk] -to [get_clocks clk]
