# Eulachon-HARQ top level
include = ["signoff/harq_top.limits.toml", "signoff/harq_top.power.toml"]
design = "design.json"

# Netlist before scan, and the routed top, of the release run or of the run
# given by -D run=NAME (and lane_run=NAME for the lanes' layout)
[vars]
run = "base"
lane_run = "base"

[files]
synth = "build/harq_top/$run/1_synth.v"
odb = "build/harq_top/$run/final.odb"
gds = "build/harq_top/$run/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/harq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_top_shift.sdc"]

# Scan ports, whose budgets the specification leaves to the project
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.091]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.091]

# Shift mode, at 100 MHz, leaves 40% of the period outside on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Pool, link and descriptor SRAMs, simulated by our own models because the
# kit's OR a write into the old word and the 128x64 one is an empty stub
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The four lanes, hardened from the lane run, with the views that the top's
# flow reads. They are simulated as their RTL.
[[macro]]
name = "harq_lane"
lef = "build/harq_lane/view/harq_lane.lef"
gds = "build/harq_lane/$lane_run/final.gds"
lib = { slow = "build/harq_lane/view/harq_lane_SS.lib", typical = "build/harq_lane/view/harq_lane_TT.lib", fast = "build/harq_lane/view/harq_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# Crossings
# Each reset pin reaches only its two-flop synchronizers in functional mode.
# In shift mode scan_mode passes the pins straight through, which the tester
# holds high for the whole shift.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ldpc_rst_n"]
modes = ["func"]
reason = "asynchronous resets, one synchronizer per domain and one for the core reset into ldpc_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ldpc_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and both resets are held high during shift"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.write_gray", "*u_fifo.commit_gray"]
reason = "Gray pointers of the gather FIFOs, two flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.entry"]
reason = "gather FIFO words, read only behind the synchronized write pointer"
