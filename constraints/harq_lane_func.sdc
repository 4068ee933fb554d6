# harq_lane, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
# Both are tied low by the top in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every lane port has a register on each side, one in the top and one in the
# lane, so the top's part and the lane's part share 909 - 27 = 882 ps. An
# input's top part is clock-to-output (about 60 ps) and up to 300 um of
# buffered wire from the spine (about 240 ps), plus 150 ps for hold buffers,
# which is 450 ps and leaves the lane 432 ps to its input register. An output's
# top part is the wire back to the spine (240 ps) and the gather or allocator
# select logic with setup (260 ps), which is 500 ps and leaves the lane 382 ps
# from its output register.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
