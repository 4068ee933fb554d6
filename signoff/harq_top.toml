# Eulachon-HARQ top level
include = "signoff/harq_top.limits.toml"
design = "design.json"

[files]
synth = "build/harq_top/base/1_synth.v"
odb = "build/harq_top/base/final.odb"
gds = "build/harq_top/base/final.gds"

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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "harq_lane"
lef = "build/harq_lane/view/harq_lane.lef"
gds = "build/harq_lane/base/final.gds"
lib = { slow = "build/harq_lane/view/harq_lane_SS.lib", typical = "build/harq_lane/view/harq_lane_TT.lib", fast = "build/harq_lane/view/harq_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"
