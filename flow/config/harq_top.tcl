# Top level settings, by stage

set design(top) harq_top
set design(blackboxes) {harq_lane}
set design(signal_top) $tech(signal_top,harq_top)
set design(async_inputs) {rst_n ldpc_rst_n}

# Synthesis
set synth(period_ps) 909
set synth(keep_hierarchy) 1

# Scan
# Chains run from scan_in[i] to scan_out[i] for i from the first chain on.
set scan(first_chain) 32
set scan(chains) 8
set scan(max_length) 600

# Floorplan
# Lanes 2 x 2 around the spine, north lanes R0 and south lanes MX. The spine
# is 58 um rounded up to whole row pairs, so the north lanes sit on the rows.
set floorplan(spine_height) 58.32
set floorplan(aspect) 1.4
set floorplan(lane_channel) 10.0
set floorplan(cap_width) 15.0
set floorplan(corridor) 14.0
set floorplan(macro_gap) 2.0
set floorplan(pool_channel) 10.0
set floorplan(macro_halo) 2.0
set floorplan(core_margin) 0.54
set floorplan(pin_layer_h) M4
set floorplan(pin_layer_v) M5
set floorplan(pin_spacing_tracks) 2
set floorplan(lane_view) build/harq_lane/view

# Power grid
# M8 and M9 mesh over the whole top, M7 straps down to the lanes' M6 pins.
set pdn(pin_layers) {M8 M9}
set pdn(m5_pitch) 5.4
set pdn(m6_pitch) 5.4
set pdn(m7_pitch) 10.8
set pdn(mesh_pitch) 20.0

# Placement
set place(density) 0.55
# CI has the machine to itself and sets FLOW_THREADS to 8
set place(threads) [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set place(padding) 1

# Stage margins
# Setup slack that each stage must leave for the stages after it, checked at
# the stage's end. A miss fails the stage, or with "record" is written to the
# run's margins.txt and the flow goes on.
# The top's tree spans about 450 x 330 um and reaches the lane pins early by
# the lanes' own insertion delay, so we expect it to cost about 50 ps. Routing
# costs about 40 ps over the placement estimate, mostly on the long spine and
# corridor nets. With 15 ps kept for the difference between global route and
# extraction, that gives 15 ps after global route, 55 ps after the tree and
# 105 ps after placement.
set stage_margin(place) {105 record}
set stage_margin(cts) {55 record}
set stage_margin(grt) {15 record}
