# Eulachon-HARQ

Eulachon-HARQ is the compressed HARQ soft-buffer combiner of an NR base-station
uplink baseband, built for ASAP7 at a 1.1 GHz core clock. It keeps the LLRs of
each codeblock between transmissions, Golomb-Rice coded per group of 32 LLRs
in 4-kbit pages, adds a retransmission to the stored copy with saturation, and
hands the combined LLRs to the LDPC decoder in its own clock domain. Four
identical lane partitions (`harq_lane`, 8 SRAMs each) do the coding and
storage; the top (`harq_top`, 6 SRAMs) steers codeblocks, owns the descriptor
table, the page allocator and the overflow pool, and gathers the outputs.

![Routed lane, run harq_lane/r6: eight bank SRAMs along the north edge, logic below, ports on the south edge](runs/harq_lane_r6_final.png)

![Routed top, run harq_top/r7: four lanes around the spine, the spine SRAMs and the top's logic in the middle](runs/harq_top_r7_final.png)

The design is **not signed off**. The RTL is frozen at commit `6adc275`
(see RTL freeze). Both levels of that RTL are routed to GDS through an ECO
stage and have a whole `signoff` run. The lane (run `harq_lane/r6`) is signed off
(SIGNOFF PASS). The top (run `harq_top/r7`, on the
lanes of `harq_lane/r6`) ends SIGNOFF FAIL: setup misses by 80.5 ps on one group of 81 endpoints inside the top (the tree builder's gated branches, review table F13), hold by 2.9 ps on one SRAM pin, and slews, clock slews and 5 router spacings stay open. Flat timing across the lane
boundary fails: -80.5 ps at SS on the same top path, -28.6 ps on paths from the lanes into the top, and -2.9 ps of hold at FF. See Status, and `signoff/pending` for every open item
with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, lane | 909 ps | met: +11.7 ps, extracted | harq_lane/r6, sign-off |
| Core clock, top | 909 ps | missed by 80.5 ps on 81 endpoints (TNS -2.46 ns), extracted; every other path +9.2 ps or more | harq_top/r7, sign-off |
| Hold at FF and SS, lane | met | met: +8.5 ps | harq_lane/r6, sign-off |
| Hold, top | met | missed by 2.9 ps at FF on one pool SRAM write data pin | harq_top/r7, sign-off |
| Slew, capacitance | within the limits | lane: met at every corner; top: 18 pins over the slew limit at SS (worst 0.366 ns), and 13 clock pins at 102.1 ps against 60 ps at TT | sign-off runs |
| Lane size | about 25,000 cells | 73,400 synthesized, 78,908 placed and routed: three times the plan | harq_lane/r6 |
| Top own logic | about 17,000 cells (ceiling 34,000) | 31,281 without buffers and ties (34,548 synthesized), 48,963 placed and routed | harq_top/r7 |
| SLVT share | at most 25% | 12.0% (lane), 5.0% (top) | harq_lane/r6, harq_top/r7 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.78% (VDD and VSS); top 1.84% (VDD), 1.31% (VSS) | sign-off runs |
| DRC and LVS | clean | lane: 0 judged deck markers (56 of 280 windows, as sign-off samples them), 0 shorts, 0 opens; top: 0 judged deck markers (300 of 1,496 windows), 0 shorts, 0 opens; 5 router spacings at the pool SRAMs | sign-off runs |
| RTL proof | netlist equal to the RTL | lane: passed; top: passed | sign-off runs |
| Throughput, workload | at least 30.4 LLRs per core cycle | 30.84 | testbench run workload |
| Data beat latency | at most 9 core cycles | met: worst 10.6 ns against 12.3 ns at the ports | testbench run latency |
| First combined beat | at most 16 core cycles after its header | met: 16 cycles, 17.0 ns against 18.7 ns | testbench run latency |
| Coverage | 90% of lines and branches | top 99.3% and 99.0%, lane 98.8% and 98.2% | `make ci` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, lane 29 and 18 (seed 0) | `make ci` |
| Scan chains | about 600 flops each | lane: 8 chains, 6,748 flops (about 844 a chain, missed); top: 7 core chains of 914 to 919 flops (missed) and the `ldpc_clk` chain of 364 | harq_lane/r6, harq_top/r7, scan shift |
| Clock tree | register clock pins within 5% of the period of their mean | lane: met, registers 216.9 to 245.0 ps at SS; top: missed, registers 483.3 to 737.2 ps at SS, 750 pins beyond 45.5 ps of the mean | clock tree check |
| RC correlation | 1,000 worst endpoints within 5% of the period | lane: 18 endpoints beyond 45 ps, mean 11.9 ps (missed); top: 168 endpoints beyond 45 ps, mean 15.2 ps (missed) | harq_lane/r6, harq_top/r7 |
| Flat timing | met across the hierarchy | missed: setup -80.5 ps at SS on 105 endpoints (-28.6 ps across the lane boundary, lane registers 76 ps after the top's on average), hold -2.9 ps at FF on one SRAM pin (+5.5 ps across the boundary) | harq_top/r7 with harq_lane/r6, sign-off's netlists and SPEF |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the lane through global placement with its constraint and floorplan
checks, the top's synthesis, `signoff run --early` on both levels, and every
own check on its bad inputs (`make selftests`). It took 979 s on this
machine in a rehearsal from a clean clone, most of it in the mutant draws.

The whole sign-off is

    make signoff RUN=top_run LANE_RUN=lane_run

which builds the lane to GDS, the top on the views of the routed lane
(`VIEW_STAGE=9_route`) to GDS, writes the lane's views again from its
final database, runs `signoff` on both levels, and then the own checks on
the layouts. It takes about six hours on this machine at
`FLOW_THREADS=8`, so it runs outside CI. Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL=harq_lane RUN=name route` | the lane through placement, clock tree, hold repair, global and detailed route (`9_route.odb`) |
| `make LEVEL=... RUN=... eco` | repair on the routed database's extracted wires, SLVT on failing paths, the block routed again (`10_eco.odb`), and SLVT on the paths that the new wires leave short (`final.odb`, `final.def`, `final.v`) |
| `make LEVEL=... RUN=... gds` | the GDS streamed from the final DEF |
| `make LEVEL=harq_top RUN=name LANE_RUN=lane VIEW_STAGE=9_route eco` | the top with a view of that lane (`VIEW_STAGE=6_place`, `9_route` or `final`); `harq_top/r7` was built on the views of `harq_lane/r6`'s `9_route` and signed off with those of its `final` |
| `make LEVEL=harq_top RUN=name bumps` | the IR check's feed points from the top's grid |
| `make LEVEL=... RUN=... picture` | a layout picture for `runs/`, of the placed database or of the one named by `PICTURE_STAGE` (`final`) |
| `make scan-shift`, `reset-sim`, `clock-tree`, `layout-figures`, `rc-correlation`, `flat-timing` | the project's own checks on a run |
| `make model` | the Murphi models of the page protocol and descriptor pipeline (outside CI) |

Stages redo their work only when the content of their inputs changes, so a
fresh checkout over an old `build/` reuses what still holds. The thread
count (`FLOW_THREADS`, 4 by default) is not an input: a run repeats to the
picosecond at a fixed count, and `harq_lane/r6` at 8 threads repeated
`harq_lane/r5` stage by stage. Whole sign-off runs alone are
`signoff run signoff/harq_lane.toml -D run=r6` and
`signoff run signoff/harq_top.toml -D run=r7 -D lane_run=r6`; the top's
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

## RTL freeze

The RTL is frozen at commit `6adc275` ("Synthesis keeps registers out of
memory read ports; packer offsets as a packed array"). A later change of the
frozen design is an ECO: a script on the routed database, with any RTL or
bench change as a patch under `eco/` and a sign-off configuration of its
own. The last RTL changes before the freeze, each called for by a run of the
first full pass:

| Commit | Change | Reason |
|---|---|---|
| `72ec328` | The lane sender drives every port from a register, loaded one cycle early with the entry that its select would show | `out_beats` missed its output budget by 22.8 ps in `harq_lane/r4`, through a select on the registered ready that fanned out to every data bit; a lane view's output arc also keeps only the longest path, so that select made the top's hold against it 120 ps optimistic (review table F11) |
| `72ec328` | The crossbar keeps a descriptor register for each lane | a lane that held its header stalled the grants of every other lane (review table F10) |
| `b883b64` | Those registers sample the granted fields while their lane is free | loaded on the grant, they put the descriptor SRAM's read data on four clock gate enables (-321.9 ps after the tree in a first pass of `harq_top/r6`) |
| `6adc275` | The packer's offset registers are a packed array, and synthesis keeps registers out of memory read ports (`-nordff`) | the register proof of `harq_lane/r4` left 1,509 registers unmatched; it passes on `harq_lane/r6` |

## Status

Lane. Run `harq_lane/r6` is the lane of the frozen RTL, built again after
the machine that ran `harq_lane/r5` was replaced; it repeated `r5` to the
picosecond through detailed route (-68.46 ps at SS, extracted). The ECO
gave 3,861 cells on failing paths their SLVT twin, repaired hold with 227
buffers and routed the block again (0 markers), which left -17.85 ps; a
new step then gave 22 cells on the paths that the new wires left short
their SLVT twin, without new wires, for +11.69 ps (12.0% SLVT). The whole
sign-off run ends SIGNOFF PASS: setup +11.7 ps, hold +8.5 ps, no slew or
capacitance over, IR drop 0.78%, DRC and LVS clean, and the RTL proof,
open in `harq_lane/r4`, passes with the register names that synthesis now
keeps. The first sign-off run of this lane found
the ECO's final database rewritten by extraction (review table F12), and
the GDS stream short of stacked vias and of 7 wire ends; all three are
fixed in the flow (run record "Lane on the frozen RTL").

Top. Run `harq_top/r7` is the top of the frozen RTL on the lanes of
`harq_lane/r6`. Its tree misses badly: the tree builder clocks one
channel's header register 298 ps after the crossbar register that captures
it (review table F13), so setup read -258.5 ps after detailed route and
hold repair spent 6,563 buffers after the tree. The ECO's SLVT swaps and repair brought it to -80.5 ps on those 81 endpoints, with every other path at +9.2 ps or more, and sign-off ends SIGNOFF FAIL on them, on hold at FF (-2.9 ps at one pool SRAM pin), on 18 slews at SS, on 13 pool clock pins at 102.1 ps of clock slew at TT, and on 5 M3 spacings that the ECO's route left at the north edge of the pool SRAMs. The RTL proof, LVS, DRC, IR drop (1.84%) and the `levels` check on the signed-off lane pass. The lane
boundary itself is balanced by the tree step: the lanes' registers stand
at 629.8 to 640.9 ps against the top registers' mean of 636.4 ps after the
tree. A tree of the top's own for its gated branches is the next work.

Flow. Besides F12, this round brought an SLVT step after the ECO's route,
a stream that counts stacked vias and gives short wire ends their
extension back, `make signoff`, and a Makefile fix that lets a clean top
build write the lane's view before it reads it. The top's tree is still
the tree builder's, and the flow has no repair of leaf clock nets.

Verification. Every testbench run passes on both levels (16 on the top, 15
on the lane; 30.84 LLRs per cycle in the workload). The mutant draw of
seed 0 catches 28 of 30 and 19 of 20 on the top and 29 and 18 on the lane,
and every survivor is traced in the review table. The four-state reset
simulation of the RTL passes. On the synthesized netlists it shows control
outputs unknown from the first header on; three sources were traced, each
four-state pessimism of registers without reset or of reconverging gates,
and with them forced to 0 and to 1 at power-up the bench's checks passed
with identical traces. Only lane 0 was traced gate by gate, so the netlist
run stays open and out of CI.

Own checks. On the lane: scan shift passes (8 chains, 6,748 scan flops),
the layout figures pass (61.0% utilization, 12.0% SLVT), the clock tree
check passes (registers 216.9 to 245.0 ps at SS, mean 229.2 ps), and the
RC correlation fails (18 of the 1,000 worst endpoints beyond 5% of the
period, the write-back's `out_data` registers, where the placement
estimate is 54 ps optimistic). On the top: scan shift passes (40 chains, 6,792 scan flops, the lanes' chains standing in as one flop each), the layout figures pass (78.5% utilization, 5.0% SLVT), and the clock tree check (registers 483.3 to 737.2 ps at SS), RC correlation (168 endpoints beyond 5%) and flat timing (run record "Top on the frozen RTL and lane r6") fail. In flat timing the lanes' registers stand 76 ps after the top's on average at SS: the tree step balanced them to the top's mean on placement estimates (636.4 ps), and on extracted wires that mean is 561.7 ps.

Open items, each with its figure, are in `signoff/pending`. Scan chains are
longer than the plan's 600 flops on both levels, because each level has
about three times the planned cells while the port lists fix the number of
chains at 8.
