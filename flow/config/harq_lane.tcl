# Lane partition settings, by stage

set design(top) harq_lane
set design(blackboxes) {}
set design(signal_top) $tech(signal_top,harq_lane)
set design(async_inputs) {}

# Electrical repair keeps this share (percent) below the slew and
# capacitance limits, because wires after routing are longer than their
# placement estimate: run harq_lane/r3 ended with 22 pins over the 0.32 ns
# slew limit at SS and 58 at FF, the worst 5% over.
set design(slew_margin) 10
set design(cap_margin) 10

# Synthesis
set synth(period_ps) 909
set synth(keep_hierarchy) 1

# Scan
# Chains run from scan_in[i] to scan_out[i] for i from the first chain on.
set scan(first_chain) 0
set scan(chains) 8
set scan(max_length) 1000

# Floorplan
# Utilization counts standard cells before scan plus the SRAMs over the core.
set floorplan(utilization) 0.56
set floorplan(aspect) 1.5
# The plan draws the lane at 1.55:1, within 5% of the specification's 1.5:1,
# so that the top reaches its own ratio with a spine of 70.2 um. With the
# lane at 1.49:1 the top needed a spine of 62.64 um for 1.36:1, and its
# global route then overflowed in the corridor under the pool SRAMs (run
# record "Lanes drawn wider for the top's spine").
set floorplan(plan_aspect) 1.55
# The single row of four facing pairs is used. At the same 1.5:1 outline the
# two rows of two pairs routed without overflow but with 12% more wire and
# 30 ps less slack after global placement. MACRO_LAYOUT=pairs rebuilds it.
set floorplan(macro_layout) [expr {[info exists ::env(MACRO_LAYOUT)] ? $::env(MACRO_LAYOUT) : "row"}]
set floorplan(pin_channel) 10.0
set floorplan(pair_gap) 3.0
set floorplan(row_gap) 8.0
set floorplan(logic_band) 20.0
set floorplan(macro_halo) 2.0
set floorplan(core_margin) 0.54
set floorplan(pin_layer) M5
set floorplan(pin_spacing_tracks) 2

# Pin groups along the south edge, west to east, as fractions of the width
set floorplan(pin_groups) {
  west   {0.02 0.36} {in_* desc_rd_*}
  middle {0.38 0.62} {page_* pool_* clk rst_n scan_*}
  east   {0.64 0.98} {out_* desc_wb_*}
}

# Power grid
# M1 and M2 follow the rails, M5 and M6 straps cross the SRAMs' M4 pins.
set pdn(pin_layers) M6
set pdn(m5_pitch) 5.4
set pdn(m6_pitch) 5.4

# Placement
set place(density) 0.62
# CI has the machine to itself and sets FLOW_THREADS to 8
set place(threads) [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set place(padding) 1

# Spare cells
# Clusters for metal-only changes, at fractions of the core (x y), each moved
# to the nearest flop
set spares(spots) {0.2 0.35 0.4 0.65 0.6 0.35 0.8 0.65}
set spares(cells) {
  NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4 INVx2_ASAP7_75t_L 4
  AOI22x1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 DFFHQNx1_ASAP7_75t_L 2
}

# Clock tree
# Hold is repaired with 10 ps over the constraints' 8 ps, because hold inside
# a block reads 4 to 6 ps worse in flat timing than alone.
set cts(hold_margin) 10
set cts(macro_buffer) BUFx12f_ASAP7_75t_L

# Routing
# The tree and routing stages run at a pinned thread count, so that a run
# repeats exactly. Six leave room for a top run beside the lane's.
set route(threads) 6

# Global route
# Share of each layer's tracks that the global router keeps free for the
# detailed router. With 0.25 on every layer, run harq_lane/r2 put 57% of M2's
# tracks to use and only 11% of M5's and 9% of M6's, and the detailed route
# then stalled on M2 end-of-line and spacing markers at the cells' pins
# (run record "Lane detailed route"). M2 and M3 carry the pin access, so
# they keep more free, and M5 and M6 take the longer wires.
set groute(adjustment) {M2 0.55 M3 0.45 M4 0.3 M5 0.15 M6 0.15}
set groute(iterations) 50
set groute(max_overflow) 0

# Detailed route
# The router stops after this pass, converged or not, so that a run that
# does not converge still ends with a database whose markers can be read.
set droute(end_iter) 9

# View for the top
# Supply pins are written in pieces of at most the top's M7 strap pitch
set view(supply_piece) 5.4

# Stage margins
# Setup slack that each stage must leave for the stages after it, checked at
# the stage's end. A miss fails the stage, or with "record" is written to the
# run's margins.txt and the flow goes on. Each is the sum of the losses after
# its stage on harq_lane/r7, with the fitted wire estimates: 17.2 ps from
# global route to detailed route, 17.1 ps from the tree and hold repair to
# global route, 53.2 ps from placement to the tree and hold repair
# (specification, Stage margins).
set stage_margin(place) {95 record}
set stage_margin(cts) {40 record}
set stage_margin(grt) {20 record}

# ECO on the routed database
# Setup is repaired up to this slack (ps) on the extracted wires, which
# are sign-off's own extraction. The changed nets are routed again after the
# repair, which may move a path by several picoseconds either way.
set eco(setup_margin) 15
# After that route, paths under this slack (ps) take SLVT once more
set eco(final_margin) 5
# The small nets of the cells in the same row within eco(neighbour_reach) um
# of a new or moved cell are routed again with the nets that the ECO changed
set eco(neighbour_reach) 2.0
set eco(neighbour_pins) 4
# A pin that the ECO's route finds without an access point (DRT-1231) has
# its net routed again, at most this many times in one route
set eco(access_retries) 6
