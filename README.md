# Eulachon-HARQ

Eulachon-HARQ is the compressed HARQ soft-buffer combiner of an NR base-station
uplink baseband, built for ASAP7 at a 1.1 GHz core clock. It keeps the LLRs of
each codeblock between transmissions, Golomb-Rice coded per group of 32 LLRs
in 4-kbit pages, adds a retransmission to the stored copy with saturation, and
hands the combined LLRs to the LDPC decoder in its own clock domain. Four
identical lane partitions (`harq_lane`, 8 SRAMs each) do the coding and
storage; the top (`harq_top`, 6 SRAMs) steers codeblocks, owns the descriptor
table, the page allocator and the overflow pool, and gathers the outputs.

![Routed lane, run harq_lane/r7: eight bank SRAMs along the north edge, logic below, ports on the south edge](runs/harq_lane_r7_final.png)

![Routed top, run harq_top/r9: four lanes around the spine, the spine SRAMs and the top's logic in the middle](runs/harq_top_r9_final.png)

The design is **not signed off**. The RTL froze at commit `6adc275`; two
changes have come since (see RTL freeze), the last of them, the combiner's
beat counter reset at `29a3930`, after every routed run of this round was
synthesized. The lane of `harq_lane/r6` was signed off (SIGNOFF PASS) on
the RTL before it. The lane of this round (`harq_lane/r7`, on the fitted
wire estimates) passes every sign-off check but the RTL proof, which finds
exactly the two beat counter registers changed. The top of this round
(`harq_top/r9`, on the lanes of `harq_lane/r6`) meets setup (+6.3 ps at
SS) and the slew limits and misses hold by 14.6 ps at FF on two scan hops
and the clock slew limit on one gated leaf of the crossbar (113.8 ps at
TT against 60 ps). Flat timing across the lane boundary misses by 20.8 ps
at SS, and the clock tree check finds the top's registers up to 97.4 ps
from their mean. See Status, and `signoff/pending` for every open item
with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, lane | 909 ps | met: +13.8 ps, extracted (`r6`: +11.7 ps) | harq_lane/r7, sign-off |
| Core clock, top | 909 ps | met: +6.3 ps, extracted (`r8`: +19.5 ps) | harq_top/r9, sign-off |
| Hold at FF and SS, lane | met | met: +6.0 ps at FF, +20.9 ps at SS | harq_lane/r7, sign-off |
| Hold, top | met | missed: -14.6 ps at FF on 2 scan hops after the ECO's last route (`r8`: +0.2 ps) | harq_top/r9, sign-off |
| Slew, capacitance | within the limits | lane: met at every corner, clock slew 17.7 ps; top: met (`r8`: 4 pins over), clock slew missed, 113.8 ps at TT against 60 ps on 29 pins of one crossbar leaf (`r8`: 57.2 ps) | harq_lane/r7, harq_top/r9, sign-off |
| Lane size | about 73,000 cells (corrected plan; first plan 25,000) | 73,400 synthesized, 79,838 placed and routed | harq_lane/r7 |
| Top own logic | about 31,000 cells (corrected plan; first plan 17,000) | 31,281 without buffers and ties (34,548 synthesized), 44,104 placed and routed | harq_top/r9 |
| Outline | lane at most 25,500 um2, top at most 143,200 um2 | lane 194.724 x 130.68 um (25,446.5 um2), top 430.272 x 332.64 um (143,125.7 um2): met | harq_lane/r7, harq_top/r9, sign-off goals |
| SLVT share | at most 25% | 16.5% (lane), 1.4% (top) | harq_lane/r7, harq_top/r9 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.81%; top 1.80% (VDD), 1.30% (VSS) with the lanes loaded (`r8`); `r9` read 1.74% without the lanes' load (levels check failed) | harq_lane/r7, harq_top/r8 and r9, sign-off |
| DRC and LVS | clean | lane: 0 judged deck markers (56 of 280 windows, as sign-off samples them), 0 shorts, 0 opens; top: 0 router markers, 0 judged deck markers (300 of 1,496 windows), 0 shorts, 0 opens | sign-off runs |
| RTL proof | netlist equal to the RTL | lane: 2 of 6,789 registers differ, the beat counter reset after the run's synthesis; top: passed | sign-off runs (harq_lane/r7, harq_top/r9) |
| Throughput, workload | at least 30.4 LLRs per core cycle | 30.84 | testbench run workload |
| Data beat latency | at most 9 core cycles | met: worst 10.6 ns against 12.3 ns at the ports | testbench run latency |
| First combined beat | at most 16 core cycles after its header | met: 16 cycles, 17.0 ns against 18.7 ns | testbench run latency |
| Coverage | 90% of lines and branches | top 99.3% and 99.0%, lane 98.8% and 98.2% | `make ci` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, lane 29 and 18 (seed 0) | `make ci` |
| Scan chains | at most 1,000 flops each, balanced, `ldpc_clk` on a chain of its own | met: lane 8 chains of 840 to 844 flops (6,748 flops); top 7 core chains of 914 to 919 flops and the `ldpc_clk` chain of 364 | harq_lane/r7, harq_top/r9, floorplan check, scan shift |
| Clock tree | register clock pins within 5% of the period of their mean | lane: met, registers 221.6 to 259.2 ps at SS; top: missed, registers 374.2 to 520.0 ps at SS, worst 97.4 ps off the mean of 422.6 ps (`r8`: 378.9 to 487.3 ps) | clock tree check, harq_lane/r7, harq_top/r9 |
| RC correlation | 1,000 worst endpoints within 5% of the period | lane: 6 endpoints beyond 45.45 ps, mean 6.8 ps (missed; `r6` with the fit: 0); top: 48 beyond, mean -0.8 ps (missed; `r8` before the fit: 393) | harq_lane/r7, harq_top/r9 |
| Flat timing | met across the hierarchy | missed: setup -20.8 ps at SS on 9 endpoints into the lanes (TNS -53.4 ps; `r8`: -59.3 ps on 39); hold -14.6 ps at FF on the top's two scan hops, +4.6 ps across the boundary | harq_top/r9 with harq_lane/r6 |
| Stage margins | each stage leaves its margin (specification, Stage margins) | lane: placement +84.1 against 95 ps, tree +30.9 against 40 ps, global route +19.0 against 20 ps; top: tree -4.6 against 80 ps, global route +16.0 against 45 ps (missed; margins derived from these runs, no run has used them yet) | harq_lane/r7, harq_top/r9 |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the lane through global placement with its constraint and floorplan
checks, the top's synthesis, `signoff run --early` on both levels, and every
own check on its bad inputs (`make selftests`). It took 979 s on this
machine in a rehearsal from a clean clone, and 1,316 s with a top run
beside it, most of it in the mutant draws.

The whole sign-off is

    make signoff RUN=top_run LANE_RUN=lane_run

which builds the lane to GDS, the top on the views of the lane's final
database to GDS, runs `signoff` on both levels, and then the own checks on
the layouts and the netlist reset simulation. It takes about six hours on this machine at
`FLOW_THREADS=8`, so it runs outside CI. Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL=harq_lane RUN=name route` | the lane through placement, clock tree, hold repair, global and detailed route (`9_route.odb`) |
| `make LEVEL=... RUN=... eco` | repair on the routed database's extracted wires, SLVT on failing paths, the changed nets routed again with every other net's wires kept (`10_eco.odb`), SLVT on the paths that the new wires leave short (`10_slvt.odb`), repeaters and delay cells on the last misses, and the final database, DEF and netlist (`final.odb`, `final.def`, `final.v`) |
| `make LEVEL=... RUN=... gds` | the GDS streamed from the final DEF |
| `make LEVEL=harq_top RUN=name LANE_RUN=lane eco` | the top with a view of that lane (`VIEW_STAGE=6_place`, `9_route` or `final`, the default); `harq_top/r8` was built and signed off on the views of `harq_lane/r6`'s `final` |
| `make LEVEL=harq_top RUN=name bumps` | the IR check's feed points from the top's grid |
| `make LEVEL=... RUN=... picture` | a layout picture for `runs/`, of the placed database or of the one named by `PICTURE_STAGE` (`final`) |
| `make scan-shift`, `reset-sim`, `clock-tree`, `layout-figures`, `rc-correlation`, `flat-timing` | the project's own checks on a run |
| `make fit-layer-rc RUN=top LANE_RUN=lane` | the pre-route wire RC and the tree step's clock arrival ratios fitted to OpenRCX on routed runs (writes `flow/tech/layer_rc_fit.tcl` and `flow/tech/clock_arrival_fit.tcl`, committed with the runs that made them: `harq_lane/r6` and `harq_top/r8`) |
| `make model` | the Murphi models of the page protocol and descriptor pipeline (outside CI) |

Stages redo their work only when the content of their inputs changes, so a
fresh checkout over an old `build/` reuses what still holds. The thread
count (`FLOW_THREADS`, 4 by default) is not an input: a run repeats to the
picosecond at a fixed count, and `harq_lane/r6` at 8 threads repeated
`harq_lane/r5` stage by stage. Whole sign-off runs alone are
`signoff run signoff/harq_lane.toml -D run=r6` and
`signoff run signoff/harq_top.toml -D run=r8 -D lane_run=r6`; the top's
`levels` check reads the lane's run under `build/signoff/`.

## Hand-off

The views for chip integration are written from the final databases by

    make handoff RUN=top_run LANE_RUN=lane_run

or for one level by `make LEVEL=... RUN=... [LANE_RUN=...] handoff-level`.
Like the own checks, these targets have no prerequisites and never start a
rebuild. They stop when a final database or GDS is missing, when the lane's
views are older than their stamp or were written from another database or
flow, and when the lane's abstract and SS and FF views are not the ones
recorded in the top run's stamps. Each level goes to
`build/handoff/LEVEL_RUN/`, with the session logs in `logs/`, in about 6
minutes a level at `HANDOFF_THREADS=2`.

| File | Contents |
|---|---|
| `LEVEL.gds` | the run's `final.gds` |
| `LEVEL.lef` | abstract, for the lane the view that the top was built on and for the top one written from the final database |
| `LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | timing model of each corner, for the lane the views that the top was built on and for the top one written in a session of its own on the extracted wires, from constraints without port drivers |
| `LEVEL.v`, `LEVEL_power.v` | routed netlist without and with supply pins, without fillers, decaps and taps |
| `LEVEL_SS.spef`, `_TT.spef`, `_FF.spef` | OpenRCX extraction with the kit's rules |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode as read on the extracted design with propagated clocks, each port budget on its reference register, so they need no `/opt/signoff/sdc.tcl`; each is read back in `sta` |
| `manifest.txt` | size, SHA-256 and source of each file, the database's hash and the flow commit |

ASAP7 has a single extraction rules file with one model, so the three SPEF
files hold the same extraction, as in sign-off. The reference registers of
the SDC are chosen with all three corners loaded, so one file serves every
corner. Run `harq_top/r8` can't be handed off on the present views of
`harq_lane/r6`, because the present flow wrote those Liberty views again
with slew limits on the lane inputs, and they differ from the ones recorded
by r8's tree stage.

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
first full pass, and the changes since:

| Commit | Change | Reason |
|---|---|---|
| `72ec328` | The lane sender drives every port from a register, loaded one cycle early with the entry that its select would show | `out_beats` missed its output budget by 22.8 ps in `harq_lane/r4`, through a select on the registered ready that fanned out to every data bit; a lane view's output arc also keeps only the longest path, so that select made the top's hold against it 120 ps optimistic (review table F11) |
| `72ec328` | The crossbar keeps a descriptor register for each lane | a lane that held its header stalled the grants of every other lane (review table F10) |
| `b883b64` | Those registers sample the granted fields while their lane is free | loaded on the grant, they put the descriptor SRAM's read data on four clock gate enables (-321.9 ps after the tree in a first pass of `harq_top/r6`) |
| `6adc275` | The packer's offset registers are a packed array, and synthesis keeps registers out of memory read ports (`-nordff`) | the register proof of `harq_lane/r4` left 1,509 registers unmatched; it passes on `harq_lane/r6` |
| `5f6131c` | The package's `LANE_LLRS` parameter is removed; nothing read it, and the RTL is built for 8 LLRs a lane per cycle only | dead code under the freeze; synthesis of the changed RTL gives netlists identical to those of `harq_lane/r6` and `harq_top/r7` (which `r8` shares) |
| `29a3930` | The combiner's beat counter (`beat_q`) is reset | the four-state netlist simulation of `harq_top/r8` went unknown at core cycle 181 from it: the encoder decodes it into a group's valid, and the netlist loads it at each header as `QN & !QN`, which stays unknown; the lane and top benches pass with it |

## Status

This round (runs `harq_lane/r7` and `harq_top/r9`, commit `5f6131c`).
The pre-route wire RC is fitted to OpenRCX on the routed lane and top
(`make fit-layer-rc`, generated `flow/tech/layer_rc_fit.tcl`), the routed
stages read the constraints again after each SPEF (review table F14), and
placement and global route give the cells of slow paths their SLVT twins up
to the stage margin. The lane left detailed route at +1.8 ps instead of
-68.5 ps (`r6`), and its ECO needed 78 SLVT swaps instead of 3,861. Its
sign-off run passes setup (+13.8 ps), hold (+6.0 ps at FF), the electrical
and clock limits, IR drop (0.81%), DRC, LVS and the benches, and fails only
the RTL proof, on the two beat counter registers that `29a3930` reset after
its synthesis. The lane's own checks pass (clock tree 221.6 to 259.2 ps at
SS, layout figures, scan shift) except RC correlation, with 6 of the 1,000
worst endpoints beyond 5% of the period (18 in `r6` before the fit). The
top left detailed route at -25.0 ps instead of -52.8 ps (`r8`), its ECO
found 15 slews instead of 224 and swapped 19 cells instead of 1,368, and no
slew is left after it. It misses hold on two scan hops into the pool's
command registers after the ECO's last route (-14.6 ps at FF), and its
tree, whose gate moves did not settle at the tighter tolerance, puts the
top's registers at 374.2 to 520.0 ps at SS once extracted and a crossbar
leaf at 113.8 ps of slew at TT. Flat timing with `harq_lane/r6` misses by
20.8 ps at SS on 9 endpoints (59.3 ps and 39 in `r8`); the page-request
path of review table F15 now passes. Records: "Lane on fitted wire
estimates", "Top on fitted wire estimates", "Repeaters on harq_top/r8's
last slew misses", "Scan chains stitched by clock branch".

Since those runs the flow stitches scan chains by clock branch (review
table F16: 1,443 hold buffers after the tree on `r9`'s placement instead of
5,351), takes the stage margins derived from them (specification, Stage
margins), mends the last route's hold misses in the final stage, and the
RTL resets the combiner's beat counter.

Previous round, lane. Run `harq_lane/r6` is the lane of the frozen RTL, built again after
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

Previous round, top. Run `harq_top/r8` is the top of the frozen RTL on the lanes of
`harq_lane/r6`, from `harq_top/r7`'s placement, with a clock tree of its
own (run record "Top with a tree of its own"). In `r7` the tree builder
took the lanes' clock pins as macro sinks and put fourteen delay buffers
ahead of every register, with the gated branches up to 298 ps apart
(review table F13), and its sign-off missed setup by 80.5 ps. In `r8` the
lanes stay off the builder, which balances only the 48 clock gates'
branches, and the top's tree step feeds each lane from a tap on the
register tree and sizes or splits leaves with too much slew. Setup went
from -156.1 ps to -22.4 ps at global route and from -258.5 ps to -52.8 ps
after detailed route; the ECO closed it at +19.5 ps with 1,368 SLVT swaps
and 647 hold buffers, and hold repair after the tree took 4,164 buffers
instead of 6,563. Sign-off passes setup, hold, clocks (clock slew
included), routing, DRC, LVS, IR drop and the RTL proof, and ends
SIGNOFF OPEN on 4 pins over the slew limit at SS on three nets that the
ECO's last route made long (0.3925 ns against 0.32 ns). Repeaters on
those nets, routed alone, were tried: the router stopped with DRT-1231
after two passes, so they are not in the flow's settings. Flat timing
finds lane registers earlier than the top's late gated branches and the
top's reset register driving 273 ps of wire inside a lane, -59.3 ps at SS,
which sign-off on the lane's view does not see.

Previous round, flow. That round brought the top's tree step, wider slew
margins in the ECO's repair, a hold guard on the ECO's last SLVT swaps, a
last stage for the ECO's leftover misses, and `make signoff` on the views
of the lane's final database.

Verification. Every testbench run passes on both levels (16 on the top, 15
on the lane; 30.84 LLRs per cycle in the workload). The mutant draw of
seed 0 catches 28 of 30 and 19 of 20 on the top and 29 and 18 on the lane,
and every survivor is traced in the review table. The four-state reset
simulation of the RTL passes. The synthesized netlists of the current RTL
(scratch runs `harq_lane/rs` and `harq_top/rs`) are run from five power-up
states (all 0, all 1, three random seeds): no control output is unknown
after either reset and the 83 control outputs trace the same in every run.
The plain four-state run of those netlists still fails from gate
pessimism (38,851 unknown samples from core cycle 188, the encoder's group
length sums loaded as `QN & !QN`; 40,133 from cycle 181 before the beat
counter's reset), and the netlist check takes 12 minutes, so it runs in
`make signoff` and not in CI.

Own checks. On the lane (`harq_lane/r7`, with the SPEF of its sign-off
run): scan shift passes (8 chains), the layout figures pass (55.8%
starting utilization, 61.3% final, 16.5% SLVT), the clock tree check
passes (registers 221.6 to 259.2 ps at SS, mean 232.8 ps), and RC
correlation fails (6 of the 1,000 worst endpoints beyond 5% of the period,
mean 6.8 ps). On the top (`harq_top/r9`, with the SPEF of its sign-off
run and the lane's from its view extraction): scan shift passes (40
chains, the lanes' chains standing in as one flop each), the layout
figures pass (78.3% utilization, 1.4% SLVT), flat timing fails at SS
(-20.8 ps on 9 endpoints from the pool into lanes 1 and 2) and at FF
(-14.6 ps on the two scan hops that sign-off finds), the clock tree check
fails (374.2 to 520.0 ps at SS, worst 97.4 ps off the mean), and RC
correlation fails (48 endpoints beyond 5%, 393 in `r8`).

Open items, each with its figure, are in `signoff/pending`.
