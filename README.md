# Eulachon-HARQ

Eulachon-HARQ is the compressed HARQ soft-buffer combiner of an NR base-station
uplink baseband, built for ASAP7 at a 1.1 GHz core clock. It keeps the LLRs of
each codeblock between transmissions, Golomb-Rice coded per group of 32 LLRs
in 4-kbit pages, adds a retransmission to the stored copy with saturation, and
hands the combined LLRs to the LDPC decoder in its own clock domain. Four
identical lane partitions (`harq_lane`, 8 SRAMs each) do the coding and
storage; the top (`harq_top`, 6 SRAMs) steers codeblocks, owns the descriptor
table, the page allocator and the overflow pool, and gathers the outputs.

![Routed lane, run harq_lane/r4: eight bank SRAMs along the north edge, logic below, ports on the south edge](runs/harq_lane_r4_final.png)

The design is **not signed off**. Both levels are routed to GDS through an
ECO stage and have a whole `signoff` run. The lane (run `harq_lane/r4`)
ends OPEN: it misses setup by 11.2 ps on one endpoint and one output budget
by 22.8 ps, and the RTL register proof is open. The top (run
`harq_top/r5`) ends OPEN: setup is met, FF hold misses by 5.4 ps on one
SRAM pin, 13 pins at SS exceed the slew limit and 3 clock pins the clock
slew limit, and its `levels` check waits on the lane. Flat timing across
the lane boundary fails. See Status.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, lane | 909 ps | missed by 11.2 ps on 1 endpoint (a decoder's `decode_start`), extracted; `out_beats` 22.8 ps over its output budget on 10 bits | harq_lane/r4, sign-off |
| Core clock, top | 909 ps | met: +9.4 ps at SS, extracted | harq_top/r5, sign-off |
| Hold at FF and SS, lane | met | met: +8.9 ps at FF | harq_lane/r4, sign-off |
| Hold, top | met | missed by 5.4 ps at FF on one pool SRAM write data pin | harq_top/r5, sign-off |
| Slew, capacitance | within the limits | lane: met at every corner; top: 13 pins over at SS, 1 at TT and FF (worst 0.45 ns), and 3 clock pins at 90.4 ps against 60 ps at TT | sign-off runs |
| Lane size | about 25,000 cells | 72,595 synthesized, 78,085 placed and routed: three times the plan | harq_lane/r4 |
| Top own logic | about 17,000 cells (ceiling 34,000) | 33,938 synthesized (30,663 without buffers and ties), 45,778 placed and routed | harq_top/r5 |
| SLVT share | at most 25% | 12.3% (lane), 4.2% (top) | harq_lane/r4, harq_top/r5 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.66% (VDD), 0.77% (VSS); top 1.78% (VDD), 1.45% (VSS) | sign-off runs |
| DRC and LVS | clean | lane: 0 deck markers, 0 shorts, 0 opens; top: 0 deck markers, 0 shorts, 0 opens | sign-off runs |
| Throughput, workload | at least 30.4 LLRs per core cycle | 30.85 | testbench run workload |
| Data beat latency | at most 9 core cycles | met: worst 10.6 ns against 12.3 ns at the ports | testbench run latency |
| First combined beat | at most 16 core cycles after its header | met: 16 cycles, 17.0 ns against 18.7 ns | testbench run latency |
| Coverage | 90% of lines and branches | met on both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, lane 29 and 18 (seed 0) | `make ci` |
| Scan chains | about 600 flops each | lane: 7 chains of 814 flops and one of 811 (missed); top: 7 core chains of 886 to 888 flops (missed) and the `ldpc_clk` chain of 364 | harq_lane/r4, harq_top/r5, scan shift |
| RC correlation | 1,000 worst endpoints within 5% of the period | lane: 24 endpoints beyond 45 ps, mean 13.8 ps (missed); top: 121 endpoints beyond 45 ps, mean -2.7 ps (missed) | harq_lane/r4, harq_top/r5 |
| Flat timing | met across the hierarchy | missed: setup -61.1 ps at SS on 23 endpoints, hold -62.7 ps at SS and -47.2 ps at FF across the lane boundary (241 and 442 endpoints) | harq_top/r5 with harq_lane/r4, sign-off's netlists and SPEF |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the lane through global placement with its constraint and floorplan
checks, the top's synthesis, `signoff run --early` on both levels, and every
own check on its bad inputs (`make selftests`). It took 1,212 s on this
machine in a rehearsal from a clean clone, most of it in the mutant draws.
Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL=harq_lane RUN=name route` | the lane through placement, clock tree, hold repair, global and detailed route (`9_route.odb`) |
| `make LEVEL=... RUN=... eco` | repair on the routed database's extracted wires, SLVT on failing paths, and the block routed again (`final.odb`, `final.def`, `final.v`) |
| `make LEVEL=... RUN=... gds` | the GDS streamed from the final DEF |
| `make LEVEL=harq_top RUN=name LANE_RUN=lane VIEW_STAGE=final eco` | the top with a view of that lane (`VIEW_STAGE=6_place`, `9_route` or `final`); the run here was `harq_top/r5` on `harq_lane/r4`, its tree built on the views of `9_route` and signed off with those of `final` |
| `make LEVEL=harq_top RUN=name bumps` | the IR check's feed points from the top's grid |
| `make LEVEL=... RUN=... picture` | a layout picture for `runs/`, of the placed database or of the one named by `PICTURE_STAGE` (`final`) |
| `make scan-shift`, `reset-sim`, `clock-tree`, `layout-figures`, `rc-correlation`, `flat-timing` | the project's own checks on a run |
| `make model` | the Murphi models of the page protocol and descriptor pipeline (outside CI) |

Stages redo their work only when the content of their inputs changes, so a
fresh checkout over an old `build/` reuses what still holds. Whole sign-off
runs are `signoff run signoff/harq_lane.toml -D run=r4` and
`signoff run signoff/harq_top.toml -D run=r5 -D lane_run=r4`; the top's
`levels` check reads the lane's run under `build/signoff/`.

## Required tools

`signoff` (the sign-off command of this machine, which judges every result),
OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, Tcl with tcllib, and rumur for `make model`.
The ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `harq_pkg` |
| `tb/` | reference model, top testbench and the SRAM models for simulation |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | technology setup generator, one script per stage, per-level configuration |
| `scripts/` | the project's own checks, GDS stream, bump generator, pictures |
| `models/` | Murphi models |
| `signoff/` | sign-off configuration of each level, locked limits and open items (`pending`) |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written for this project, bad inputs of the own checks among them |

## Status

Lane. Run `harq_lane/r4` is the first layout of the current lane RTL. After
detailed route it read -66.7 ps at SS on extracted wires, all in the
unpacker. The ECO stage then gave every cell on a failing path its SLVT
twin, which has the same footprint (4,494 cells, 12.3% SLVT in all), took
the slack to +15.4 ps, repaired hold with 262 buffers, and routed the block
again on its guides, clean in 40 minutes. Sign-off passes every check but
two: setup misses by 11.2 ps on one decoder endpoint and the `out_beats`
outputs by 22.8 ps on their output budget, both moved by routing again
after the repair; and the formal comparison with the RTL proves every
output, SRAM input, clock and reset but leaves 1,509 registers unmatched.
Their inputs include 61 netlist registers that synthesis left without
their names, which the flow does not yet prevent. Hold (+8.9 ps at FF),
slews, IR drop (0.77%), DRC and LVS pass.

Top. Run `harq_top/r5` is the top on the lanes of `harq_lane/r4`, with
lane views that now carry the lane's wires (review table F9). Those views
cost the top's paths into the lanes the slack that the old views had hidden:
-107.8 ps after global route, where `harq_top/r4` read -9.0 ps. The ECO's
SLVT swap (1,554 cells) and repair met setup, and after the block was routed
again sign-off reads +9.4 ps at SS. The M9 grid is now a mesh of 1.8 um
straps, and DRC is clean. Left open: FF hold by 5.4 ps at one pool SRAM
pin, 13 slews at SS, and 3 clock pins of the pool at 90.4 ps of clock
slew at TT, against 60 ps. The top's tree spreads its registers over 112 ps
at SS (540 to 652 ps, mean 575 ps), and flat timing of both routed levels
finds hold short by up to 62.7 ps and setup by 61.1 ps across the lane
boundary, where the top's own run sees one hold endpoint at -5.4 ps. The
views and the lanes as placed therefore still differ by tens of
picoseconds, which is not traced yet, and the top's tree is still the tree
builder's.

Flow. Two faults of the flow were found and fixed in this round. In this
OpenROAD, `extract_parasitics` leaves the timer without the extracted
values, so the route stage's own figures and the lane's timing views had
carried no wire delay (review table F9): every extraction now goes through
a SPEF file. And the ECO stage's detailed route could not keep the old
wires: with only the changed nets taken out, its first pass counted about
two million markers and crashed, so the stage routes the whole block again.

RTL. No RTL changed in this round. The decoders' view loop was measured and
kept: its 19 cells (start chain of four codewords 473 ps) are what the
decode rate needs, and fewer codewords a step or two cycles a step missed
the workload and latency runs in trial copies. It is closed with SLVT in the
ECO. RTL freeze is not declared: the lane's `out_beats` output budget and
the register names for the RTL proof are still open, and a trial found the
crossbar holding headers for idle lanes while another lane's output was
held (review table F10), which is not traced against the specification.

Verification. Every testbench run passes on both levels. The pool overflow
of F8 was traced to the reference model, which had dropped the pool pages
that combines on other lanes were still reading; the model now counts them,
and the pressure run keeps the case. A seeded case of the pressure run now
catches lane mutant 0; the seeds reach its condition once each, and a change
of stimulus or timing may move them. The lane's draw is caught 29 of 30 and
18 of 20.

Own checks on the top. The scan chains shift correctly (7 core chains of
886 to 888 flops and the `ldpc_clk` chain of 364), the layout figures pass
(78.2% utilization, 4.2% SLVT), and the clock tree (10 pins beyond 45.5 ps
from the mean at SS), RC correlation (121 endpoints beyond 5%, the crossbar
registers estimated 77 to 83 ps pessimistic) and flat timing checks fail.

Own checks on the lane. The scan chains shift correctly (8 chains of 811
to 814 flops, against about 600), the clock tree check passes (registers
204.9 to 248.2 ps at SS), the layout figures pass (61.2% utilization, 12.3%
SLVT), and the RC correlation check fails: 24 of the 1,000 worst endpoints
differ by more than 5% of the period, most of them the output stage's
ports, whose routed wires are far longer than the placement estimate.
