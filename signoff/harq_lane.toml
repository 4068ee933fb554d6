# Eulachon-HARQ lane partition
include = "signoff/harq_lane.limits.toml"
design = "designs/harq_lane.json"

# Netlist before scan, and the routed lane, of the release run or of the run
# given by -D run=NAME
[vars]
run = "base"

[files]
synth = "build/harq_lane/$run/1_synth.v"
odb = "build/harq_lane/$run/final.odb"
gds = "build/harq_lane/$run/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/harq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_lane_shift.sdc"]

# Drivers and loads as at the top's ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Port budgets of the lane, which share one period with the top's wiring
# (derived in the lane's functional constraints)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Bank SRAMs, simulated by our own model because the kit's ORs a write into
# the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan flops replace the plain ones after synthesis and are stitched after
# placement, so scan_in and scan_out are rewired and scan_en holds them in
# capture. The lane has one clock and a synchronous reset that the top has
# already synchronized, so it has no crossing of its own.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# Ports that the fixed port list keeps and the lane does not need
[[allow]]
what = "constant_output"
names = ["pool_req_write"]
reason = "the pool request port carries writes only, since pool reads have a port of their own (pool_rd_)"

[[allow]]
what = "unread_input"
names = ["desc_rd_word[0]", "desc_rd_word[1]", "desc_rd_word[2]"]
reason = "the descriptor's valid bit and home lane are read by the top; the lane takes the head page, stream length, groups, counts and transmission number"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no test muxes: its clock gates take scan_en, and its reset is synchronized at the top"
