# Eulachon-HARQ lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling, twice the lane's estimate of 25,000 cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.0273]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% static drop; the top takes 2.0%

[routing]
top_layer = "M6"               # partition signals on M1 to M6

[power]
macro_mw = { fakeram_256x64 = 4.0 }   # each SRAM at full load

# Outline at RTL freeze: the synthesized lane at 56% starting utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 25500
