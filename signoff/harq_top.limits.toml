# Eulachon-HARQ top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling, twice the top's own estimate of 17,000 cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.0273]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "ldpc_clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# Input channels, dematcher adjacent; ready takes the channel's budget
[[timing.port]]
name = "in_ready*"
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.360]

# Output channels to the LDPC decoder, on ldpc_clk
[[timing.port]]
name = "out_ready*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.375]

# Pool status
[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each lane takes 1.0%

[routing]
top_layer = "M7"               # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 4.0, fakeram7_128x64 = 4.0 }   # each SRAM at full load

# Sustained workload: all four channels busy, 95% of 4 lanes x 8 LLRs per core cycle
[[goal]]
figure = "bench_llr_per_cycle"
min = 30.4

# Outline at RTL freeze: four lanes, the spine and channels of at most 10 um, about 1.4:1
[[goal]]
figure = "die_area_um2"
max = 143200
