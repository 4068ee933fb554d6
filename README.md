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

The design is **not signed off**. It is placed at 909 ps on both levels; clock
tree, routing, GDS and the whole `signoff` run are the next stage of work.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 909 ps | WNS -32.0 ps after placement, ideal clocks | harq_lane/rework |
| Top at 909 ps | 909 ps | WNS +105.1 ps after placement, against the placed lane's view | harq_top/rework |
| Lane size | about 25,000 cells (ceiling 50,000) | 74,998 synthesized, 79,660 placed (missed) | harq_lane/rework |
| Top own logic | about 17,000 cells (ceiling 34,000) | 34,900 placed, over the estimate | harq_top/rework |
| SLVT share | at most 25% | 7.7% (lane), 0.3% (top) | harq_lane/rework, harq_top/rework |
| Throughput, workload | at least 30.4 LLRs per core cycle | 30.85 | testbench run workload, commit 7d4d40b |
| Data beat latency | at most 9 core cycles | met with lane pages; missed when old and new copies lie in the pool (up to 34 ns at the ports against 12.3 ns) | testbench run latency, commit 7d4d40b |
| First combined beat | at most 16 core cycles after its header | 16 on an idle lane; missed after a codeblock read from the pool (20) | testbench run latency, commit 7d4d40b |
| Hold, IR drop, DRC, LVS, correlation | see the specification | not measured: no routed database yet | |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench` on both levels, the lane through
global placement with its constraint and floorplan checks, the top's
synthesis, and `signoff run --early` on both levels. Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL=harq_lane RUN=name place` | the lane through detailed placement in `build/harq_lane/name` |
| `make LEVEL=harq_top RUN=name place` | the top, with a lane view from the placed lane |
| `make LEVEL=... RUN=... picture` | a layout picture for `runs/` |
| `make model` | the Murphi models of the page protocol and descriptor pipeline (outside CI) |

Stages redo their work only when the content of their inputs changes, so a
fresh checkout over an old `build/` reuses what still holds.

## Required tools

`signoff` (the sign-off command of this machine, which judges every result),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Tcl with
tcllib, and rumur for `make model`. The ASAP7 platform is read where it lies
under `$FLOW_HOME/platforms/asap7`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `harq_pkg` |
| `tb/` | reference model, top testbench and the SRAM models for simulation |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | technology setup generator, one script per stage, per-level configuration |
| `models/` | Murphi models |
| `signoff/` | sign-off configuration of each level, locked limits and open items (`pending`) |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written for this project |

## Status

Both levels run through detailed placement at the specification's clock.
The testbench passes 9 of its 10 runs on the RTL; the latency run fails on
codeblocks whose copies lie in the overflow pool. Every check that `signoff`
cannot pass before routing, and every known miss, stands in
`signoff/pending` with its figure. The design review table
lists the design's findings, F1 to F3 among them:

- A lane whose old and new copies both lie in the pool shares one pool
  request a cycle between reads and writes, and misses both latency bounds.
- The lane is three times its planned size (the unpacker's decoders), which
  also makes its 8 scan chains about 810 flops long against about 600.
- Only `LANE_LLRS` = 8 is built.

Mutants and coverage are not in CI yet, because the bench does not pass every
run. Clock trees, routing, GDS, parasitic correlation, IR drop and the hand-off
views are not built yet.
