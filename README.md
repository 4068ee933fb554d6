# Eulachon-HARQ

Eulachon-HARQ is the compressed HARQ soft-buffer combiner of an NR base-station
uplink baseband, built for ASAP7 at a 1.1 GHz core clock. It keeps the LLRs of
each codeblock between transmissions, Golomb-Rice coded per group of 32 LLRs
in 4-kbit pages, adds a retransmission to the stored copy with saturation, and
hands the combined LLRs to the LDPC decoder in its own clock domain. Four
identical lane partitions (`harq_lane`, 8 SRAMs each) do the coding and
storage; the top (`harq_top`, 6 SRAMs) steers codeblocks, owns the descriptor
table, the page allocator and the overflow pool, and gathers the outputs.

![Routed lane, run harq_lane/r3: eight bank SRAMs along the north edge, logic below, ports on the south edge](runs/harq_lane_r3_final.png)

The design is **not signed off**. Both levels are routed to GDS and have a
whole `signoff` run: the lane (run `harq_lane/r3`) ends OPEN, with setup in
the unpacker, a few slews, one FF hold pin and the RTL register proof
open; the top (run `harq_top/r4`) ends FAIL only on pending items: 10.6 ps of setup on 4 endpoints, 5.4 ps of FF hold on 100 scan paths, slews, 42 DRC markers of its M9 straps, and the lane's open run. See Status.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, lane | 909 ps | missed: -92.7 ps after routing, extracted, 837 endpoints, all in the unpacker | harq_lane/r3, sign-off |
| Core clock, top | 909 ps | missed by 10.6 ps after routing, extracted, on 4 endpoints | harq_top/r4, sign-off |
| Hold at FF and SS, lane | met | missed by 3.0 ps on one SRAM address pin at FF | harq_lane/r3, sign-off |
| Hold, top | met | missed by 5.4 ps at FF on 100 scan shift paths between gather FIFO entries | harq_top/r4, sign-off |
| Lane size | about 25,000 cells | 74,978 synthesized (67,078 without buffers and ties, inside the size check's 75,000), 82,608 placed: three times the plan | harq_lane/r3 |
| Top own logic | about 17,000 cells (ceiling 34,000) | 33,938 synthesized, 41,791 placed with 5,312 hold buffers | harq_top/r4 |
| SLVT share | at most 25% | 7.7% (lane), 0.9% (top) | harq_lane/r3, harq_top/r4 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.84% (VDD), 0.81% (VSS); top 1.81% (VDD), 1.78% (VSS) | sign-off runs |
| DRC and LVS | clean | lane: 0 deck markers, 0 shorts, 0 opens; top: 42 markers of the M9 maximum width (its 7 um straps), 0 shorts, 0 opens | sign-off runs |
| Throughput, workload | at least 30.4 LLRs per core cycle | 30.85 | testbench run workload |
| Data beat latency | at most 9 core cycles | met: worst 10.6 ns against 12.3 ns at the ports | testbench run latency |
| First combined beat | at most 16 core cycles after its header | met: 16 cycles, 17.0 ns against 18.7 ns | testbench run latency |
| Coverage | 90% of lines and branches | met on both levels (lane 98.7% and 98.1%) | `make ci` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, lane 28 and 18 (seed 0, on the RTL with the unpacker change) | `make ci` |
| Scan chains | about 600 flops each | 808 and 809 flops in each of the lane's 8 chains (missed) | harq_lane/r3, scan shift |
| RC correlation | 1,000 worst endpoints within 5% of the period | lane: 29 endpoints beyond 45 ps, mean 15.3 ps | harq_lane/r3 |
| Flat timing | met across the hierarchy | missed: setup -92.7 ps at SS (the lane's unpacker), -33.3 ps across the lane boundary; hold -22.7 ps at FF across the boundary, 123 endpoints | harq_top/r4 with harq_lane/r3, sign-off's netlists and SPEF |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the lane through global placement with its constraint and floorplan
checks, the top's synthesis, `signoff run --early` on both levels, and every
own check on its bad inputs (`make selftests`). It took about 20 minutes on this
machine in a rehearsal from a clean clone, most of it in the mutant draws.
Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL=harq_lane RUN=name route` | the lane through placement, clock tree, hold repair, global and detailed route (`final.odb`, `final.def`, `final.v`) |
| `make LEVEL=... RUN=... gds` | the GDS streamed from the routed DEF |
| `make LEVEL=harq_top RUN=name LANE_RUN=lane VIEW_STAGE=final route` | the top with a view of that lane (`VIEW_STAGE=6_place`, `7_hold` or `final`); the runs here were `harq_top/r4` on `harq_lane/r3` |
| `make LEVEL=harq_top RUN=name bumps` | the IR check's feed points from the top's grid |
| `make LEVEL=... RUN=... picture` | a layout picture for `runs/`, of the placed database or of the one named by `PICTURE_STAGE` (`final`) |
| `make scan-shift`, `reset-sim`, `clock-tree`, `layout-figures`, `rc-correlation`, `flat-timing` | the project's own checks on a run |
| `make model` | the Murphi models of the page protocol and descriptor pipeline (outside CI) |

Stages redo their work only when the content of their inputs changes, so a
fresh checkout over an old `build/` reuses what still holds. Whole sign-off
runs are `signoff run signoff/harq_lane.toml -D run=r3` and
`signoff run signoff/harq_top.toml -D run=r4 -D lane_run=r3`; the top's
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

Layout. The lane (run `harq_lane/r3`) routed clean in 66 minutes once the
global router kept more of M2 and M3 free and moved long wires to M5 and
M6; its whole sign-off run passes placement, grid, routing, DRC, LVS,
equivalence with the synthesized netlist, gate simulation, crossings,
clocks, power and IR drop. It misses the clock by 92.7 ps in the unpacker
(review table F4), one pool output budget by 46 ps, hold by 3.0 ps at one
SRAM address pin, and the slew limit on 22 pins at SS and 58 at FF. The
formal comparison with the RTL proves every output, SRAM input, clock and
reset, but leaves 2,506 registers without a partner, which is not traced.
The top (run `harq_top/r4`) needed a taller spine (70.2 um, with a 26 um
corridor under the spine SRAMs) and more horizontal tracks in global route
before it routed; it then routed clean in 64 minutes. Its whole sign-off run
passes routing, LVS, equivalence, the RTL proof, gate simulation, crossings,
power (405.9 mW on the workload run at TT) and IR drop (1.81% against
2.0%). It misses setup by 10.6 ps on 4 endpoints and FF hold by 5.4 ps on
100 scan paths, has 159 pins over the slew limit at SS and 3 clock pins over
the clock slew limit at TT, and 42 DRC markers where its 7.0 um M9 straps
break the deck's 2.0 um maximum width. Its `levels` check stays open while
the lane's run is open.

The flow has no repair stage after routing yet. A first ECO script
(slew and hold repair on the routed lane, then the touched nets routed
again) was tried on `harq_lane/r3`: its repair found the same slack as
sign-off once the extracted parasitics were read back for each corner, but
its detailed route took every net as new and showed over a million
markers half way through its first pass, so it was stopped and is not in
the flow.

RTL. Two changes came out of these runs. The gather FIFO's entry clock gates
now take their enables from flops (review table F7). After hold repair the
top read -122.7 ps without it (`harq_top/r3`) and +19.3 ps with it
(`harq_top/r4`, whose lane views also changed); it is in the routed top. The
unpacker's window, decoders and fetcher were changed for timing (F4): the
group start is registered ahead of the decoders, the bank read valid no
longer fans out to the decoders' word registers, and a short span compare
replaces a 12-bit one. On the synthesized lane without wires, every failing
group of `harq_lane/r3` then has slack (the worst, the decoders' own view
loop, at +56 ps), and the lane falls to 72,603 cells. No layout has this
RTL yet, so the routed runs above are of the RTL before it. The decoder's
view loop itself is unchanged and will be the lane's worst path. RTL freeze
is not declared, because the unpacker change has not been through a layout,
the view loop still needs work, and F8 is not traced.

Verification. Every testbench run passes on both levels. New stimulus
catches lane mutants 6 and 91, and the config run now drives a lane's
second entry behind a full output FIFO, which catches the gather mutant
that the new gate enables brought. Lane mutant 0 still survives: 40 rounds
of back-to-back pool-headed combines never left the pool read register
occupied at a codeblock start. Survivors in the changed unpacker code are
traced in the review table. Trial stimulus once overflowed the pool where
the reference model predicted that the copies fit (F8), which is not traced.

Own checks. On the routed lane the scan chains shift correctly (8 chains of
808 and 809 flops, against about 600), the clock tree check passes (SS
registers 204 to 253 ps), and the layout figures pass (61.8% utilization).
The RC correlation check fails: placement estimates read 15.3 ps better
than OpenRCX on average, and 29 of the 1,000 worst endpoints differ by more
than 5% of the period. On the routed top the scan chains shift correctly
(7 core chains of 884 to 888 flops and the `ldpc_clk` chain of 364), the
layout figures pass, RC correlation fails the same way (39 endpoints beyond
5%), and the clock tree check fails: 73 register clock pins lie more than
45.5 ps from the mean arrival at SS. Flat timing of both routed netlists
with sign-off's SPEF of each level finds the lane's -92.7 ps at SS, and
across the lane boundary -33.3 ps of setup at SS and -22.7 ps of hold at FF
on 123 endpoints, which the top's own run, timed against the lane's view,
does not show. The lane registers stand up to 149 ps behind the top
registers that they feed (F9). The first flat run read sign-off's SPEF,
whose hierarchy divider is `|`, with flat names that keep their slashes,
and left most lane nets unannotated; the check failed on that and now
reads a copy with the names escaped.

Views. The lane's timing views, written from the routed lane one corner a
session, carry clock tree path attributes about 100 ps under the lane's
register latency (F9), while their arcs carry the real latency. The top's
tree was balanced on those attributes.
