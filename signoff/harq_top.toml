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
lef = "build/harq_lane/$lane_run/view/harq_lane.lef"
gds = "build/harq_lane/$lane_run/final.gds"
lib = { slow = "build/harq_lane/$lane_run/view/harq_lane_SS.lib", typical = "build/harq_lane/$lane_run/view/harq_lane_TT.lib", fast = "build/harq_lane/$lane_run/view/harq_lane_FF.lib" }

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
scheme = "synchroniser"
from = ["*u_core_ldpc_reset_sync.stages*"]
modes = ["func"]
reason = "the core reset as synchronized into ldpc_clk, taken back into clk by two flops in each gather FIFO, so that its write side waits until the read side has been reset"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.entry"]
reason = "gather FIFO words, read only behind the synchronized write pointer"

# Tag bits 12 to 0 of every channel are not used by the interface
[[allow]]
what = "unread_input"
names = ["in_tag[0]", "in_tag[1]", "in_tag[2]", "in_tag[3]", "in_tag[4]", "in_tag[5]", "in_tag[6]", "in_tag[7]", "in_tag[8]", "in_tag[9]", "in_tag[10]", "in_tag[11]", "in_tag[12]", "in_tag[16]", "in_tag[17]", "in_tag[18]", "in_tag[19]", "in_tag[20]", "in_tag[21]", "in_tag[22]", "in_tag[23]", "in_tag[24]", "in_tag[25]", "in_tag[26]", "in_tag[27]", "in_tag[28]", "in_tag[32]", "in_tag[33]", "in_tag[34]", "in_tag[35]", "in_tag[36]", "in_tag[37]", "in_tag[38]", "in_tag[39]", "in_tag[40]", "in_tag[41]", "in_tag[42]", "in_tag[43]", "in_tag[44]", "in_tag[48]", "in_tag[49]", "in_tag[50]", "in_tag[51]", "in_tag[52]", "in_tag[53]", "in_tag[54]", "in_tag[55]", "in_tag[56]", "in_tag[57]", "in_tag[58]", "in_tag[59]", "in_tag[60]"]
reason = "the input channel's tag defines only its kind (bits 15 and 14) and the last-beat flag (bit 13); bits 12 to 0 are not used"
