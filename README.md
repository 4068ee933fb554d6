# Eulachon-HARQ

Eulachon-HARQ is the compressed HARQ soft-buffer combiner of an NR base-station
uplink baseband, built for ASAP7 at a 1.1 GHz core clock. It keeps the LLRs of
each codeblock between transmissions, Golomb-Rice coded per group of 32 LLRs
in 4-kbit pages, adds a retransmission to the stored copy with saturation, and
hands the combined LLRs to the LDPC decoder in its own clock domain. Four
identical lane partitions (`harq_lane`, 8 SRAMs each) do the coding and
storage; the top (`harq_top`, 6 SRAMs) steers codeblocks, owns the descriptor
table, the page allocator and the overflow pool, and gathers the outputs.

![Placed top, run harq_top/rework: four lanes around the spine](runs/harq_top_rework.png)

The design is **not signed off**. The RTL passes every testbench run, its
coverage and mutant checks. The flow now runs through clock tree, global and
detailed routing and GDS; see Status for how far each level got and what is
open.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, lane | 909 ps | WNS -3.8 ps placed (ideal clocks), -34.3 ps after the tree, -60.1 ps after global route | harq_lane/r2 |
| Core clock, top | 909 ps | WNS +105.1 ps placed; -305 ps after the tree (an input constraint and gating checks, see Status) | harq_top/r2 |
| Hold, lane | met at FF and SS | +10.0 ps after hold repair (estimated wires), 860 + 34 buffers on harq_lane/r1 | harq_lane/r2 |
| Lane size | about 25,000 cells (ceiling 50,000) | 74,986 synthesized, 79,501 placed (missed) | harq_lane/r2 |
| Top own logic | about 17,000 cells (ceiling 34,000) | 33,956 synthesized | harq_top/r2 |
| SLVT share | at most 25% | 7.8% (lane), 0.3% (top) | harq_lane/r2, harq_top/rework |
| Throughput, workload | at least 30.4 LLRs per core cycle | 30.85 | testbench run workload |
| Data beat latency | at most 9 core cycles | met: worst 10.6 ns against 12.3 ns at the ports | testbench run latency |
| First combined beat | at most 16 core cycles after its header | met: 16 cycles, 17.0 ns against 18.7 ns | testbench run latency |
| Coverage | 90% of lines and branches | met on both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, lane 27 and 18 (seed 0) | `make ci` |
| Static IR drop | lane 1.0%, top 2.0% | estimates only: lane about 2.0%, top about 1.3% (VDD) and 1.7% (VSS) | placed netlists, default activity |
| DRC, LVS, correlation, flat timing | see the specification | not measured on a routed design yet | |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the lane through global placement with its constraint and floorplan
checks, the top's synthesis, `signoff run --early` on both levels, and every
own check on its bad inputs (`make selftests`). It takes about half an hour
on this machine, most of it in the mutant draws. Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL=harq_lane RUN=name route` | the lane through placement, clock tree, hold repair, global and detailed route (`final.odb`, `final.def`, `final.v`) |
| `make LEVEL=... RUN=... gds` | the GDS streamed from the routed DEF |
| `make LEVEL=harq_top RUN=name LANE_RUN=lane place` | the top, with a view of that lane (`VIEW_STAGE=6_place`, `7_hold` or `final`) |
| `make LEVEL=harq_top RUN=name bumps` | the IR check's feed points from the top's grid |
| `make LEVEL=... RUN=... picture` | a layout picture for `runs/` |
| `make scan-shift`, `reset-sim`, `clock-tree`, `layout-figures`, `rc-correlation`, `flat-timing` | the project's own checks on a run |
| `make model` | the Murphi models of the page protocol and descriptor pipeline (outside CI) |

Stages redo their work only when the content of their inputs changes, so a
fresh checkout over an old `build/` reuses what still holds.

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

RTL, testbench and checks. Every testbench run passes on both levels,
including the latency run, since each lane got a pool read port of its own
(review table F1 and F2). Coverage and the mutant draws meet their bars and
run in CI. Three mutants of the lane still survive without a test, and the
others that survive change nothing a user can observe; the review table
traces each one. The lane is three times its planned size (F3), and only
`LANE_LLRS` = 8 is built.

Flow. Both levels run through placement, clock tree, hold repair in both
modes at SS and FF, and global route, with spare cells placed before the
tree. The lane (run `harq_lane/r2`) misses the clock by 60.1 ps after global
route, every failing path in the unpacker (F4), and was not through detailed
routing when this was written. The top (run `harq_top/r2`) misses by 305 ps
after the tree, on a scan input constrained against the wrong clock and on
clock gating checks in the gather FIFOs, and its global route overflowed.
Hold repair put 7,019 buffers into the top. No level has a GDS yet, so no
whole `signoff` run exists; `signoff/pending` lists every check that waits
for one, with its reason.

Own checks. Scan shift simulation through every chain, a four-state reset
simulation, flat timing across the hierarchy, SLVT share and utilization,
clock skew and insertion delay, RC correlation and the GDS stream are
written, and each is shown to fail on a bad input in CI. On the placed
databases the scan chains shift correctly (8 lane chains of about 808 flops,
against the target of about 600) and the RTL leaves no control output
unknown after either reset. The reset simulation of the synthesized
netlists shows unknowns that two traced cases prove to be four-state
pessimism; it is not in CI. Flat timing and RC correlation have not run on a
routed design.

Power. The top's grid and bump array give about 1.3% (VDD) and 1.7% (VSS) of
static drop in an estimate on placed netlists, and the lane about 2.0%
against its 1.0%. The lane's view splits its supply pins so that the IR
check spreads each lane's current over the top's straps.

RTL freeze is not declared.
