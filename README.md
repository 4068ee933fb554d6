# Eulachon-HARQ

Eulachon-HARQ is the compressed HARQ soft-buffer combiner of an NR base-station
uplink baseband, built for ASAP7 at a 1.1 GHz core clock. It keeps the LLRs of
each codeblock between transmissions, Golomb-Rice coded per group of 32 LLRs
in 4-kbit pages, adds a retransmission to the stored copy with saturation, and
hands the combined LLRs to the LDPC decoder in its own clock domain. Four
identical lane partitions (`harq_lane`, 8 SRAMs each) do the coding and
storage; the top (`harq_top`, 6 SRAMs) steers codeblocks, owns the descriptor
table, the page allocator and the overflow pool, and gathers the outputs.

![Routed lane, run harq_lane/base of 12-23: eight bank SRAMs along the north edge, logic below, ports on the south edge](runs/harq_lane_base_final.png)

![Routed top, run harq_top/r9: four lanes around the spine, the spine SRAMs and the top's logic in the middle](runs/harq_top_r9_final.png)

The design is **not signed off**. The lane of the current RTL was built by
`make` from a clean checkout (run `harq_lane/base` of 12-23, commit
`a16e967`, rebuilt the same by `make` at any later commit of this round,
and built again on a new machine as `harq_lane/base` of 12-24 at `2582712`
with every figure repeated to the picosecond) and signs off (SIGNOFF PASS): it meets setup (+15.4 ps at SS) and hold (+9.9 ps) on its extracted wires
after an ECO that routed only the 1,731 nets it changed, and its own clock
tree, layout and scan checks pass; RC correlation and the placement
margin do not (Status). The same databases pass sign-off's release bars
too (`signoff run --release`, SIGNOFF PASS, 29 checks, on 12-23 and again
on 12-24). The top of this round (`harq_top/base`, on that lane's views)
was routed with no router marker on 12-23 (-11.25 ps and hold -32.2 ps
extracted before its ECO), but its machine was replaced while the ECO was
routing; built again on 12-24, it repeated every figure through detailed
route, and to its GDS with no router marker, but has no sign-off run
yet (Status). The last top
with an ECO and a sign-off run is
`harq_top/r9`, on the lanes of `harq_lane/r6`, which meets setup (+6.3 ps at
SS) and misses hold by 14.6 ps at FF on two scan hops and the clock slew
limit on one gated leaf of the crossbar (113.8 ps at TT against 60 ps).
Flat timing across the lane boundary misses by 20.8 ps at SS there, and the
clock tree check finds the top's registers up to 97.4 ps from their mean.
See Status, and `signoff/pending` for every open item with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, lane | 909 ps | met: +14.5 ps, extracted (`r7`: +13.8 ps) | harq_lane/base of 12-23, sign-off |
| Core clock, top | 909 ps | met: +6.3 ps, extracted (`r8`: +19.5 ps) | harq_top/r9, sign-off |
| Hold at FF and SS, lane | met | met: +9.9 ps at FF, +22.8 ps at SS | harq_lane/base of 12-23, sign-off |
| Hold, top | met | missed: -14.6 ps at FF on 2 scan hops after the ECO's last route (`r8`: +0.2 ps) | harq_top/r9, sign-off |
| Slew, capacitance | within the limits | lane: met at every corner, clock slew 23.5 ps; top: met (`r8`: 4 pins over), clock slew missed, 113.8 ps at TT against 60 ps on 29 pins of one crossbar leaf (`r8`: 57.2 ps) | harq_lane/base of 12-23, harq_top/r9, sign-off |
| Lane size | about 73,000 cells (corrected plan; first plan 25,000) | 73,479 in the scan netlist, 79,916 placed and routed | harq_lane/base of 12-23 |
| Top own logic | about 31,000 cells (corrected plan; first plan 17,000) | 31,281 without buffers and ties (34,548 synthesized), 44,104 placed and routed | harq_top/r9 |
| Outline | lane at most 25,500 um2, top at most 143,200 um2 | lane 194.832 x 130.68 um (25,460.6 um2), top 430.272 x 332.64 um (143,125.7 um2): met | harq_lane/base of 12-23, harq_top/r9, sign-off goals |
| SLVT share | at most 25% | 19.7% (lane), 1.4% (top) | harq_lane/base of 12-23, harq_top/r9 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.85%; top 1.80% (VDD), 1.30% (VSS) with the lanes loaded (`r8`); `r9` read 1.74% without the lanes' load (levels check failed) | harq_lane/base of 12-23, harq_top/r8 and r9, sign-off |
| DRC and LVS | clean | lane: 0 deck violations, 0 router markers, LVS passed (`harq_lane/base` of 12-23); top: 0 router markers, 0 judged deck markers (300 of 1,496 windows), 0 shorts, 0 opens | sign-off runs |
| RTL proof | netlist equal to the RTL | lane: passed; top: passed | sign-off runs (harq_lane/base of 12-23, harq_top/r9) |
| Throughput, workload | at least 30.4 LLRs per core cycle | 30.84 | testbench run workload |
| Data beat latency | at most 9 core cycles | met: worst 10.6 ns against 12.3 ns at the ports | testbench run latency |
| First combined beat | at most 16 core cycles after its header | met: 16 cycles, 17.0 ns against 18.7 ns | testbench run latency |
| Coverage | 90% of lines and branches | top 99.3% and 99.0%, lane 98.8% and 98.2% | `make ci` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, lane 29 and 18 (seed 0) | `make ci` |
| Scan chains | at most 1,000 flops each, balanced, `ldpc_clk` on a chain of its own | met: lane 8 chains, 6,748 flops, each shifting its pattern after exactly its length; top 7 core chains of 914 to 919 flops and the `ldpc_clk` chain of 364 | harq_lane/base of 12-23, harq_top/r9, floorplan check, scan shift |
| Clock tree | register clock pins within 5% of the period of their mean | lane: met, registers 222.6 to 251.8 ps at SS, 18.0 ps off the mean of 233.8 ps at worst; top: missed, registers 374.2 to 520.0 ps at SS, worst 97.4 ps off the mean of 422.6 ps (`r8`: 378.9 to 487.3 ps) | clock tree check, harq_lane/base of 12-23, harq_top/r9 |
| RC correlation | 1,000 worst endpoints within 5% of the period | lane: 19 endpoints beyond 45.45 ps, mean 5.9 ps (missed; `r7`: 6, `r6` with the fit: 0); top: 48 beyond, mean -0.8 ps (missed; `r8` before the fit: 393) | harq_lane/base of 12-23, harq_top/r9 |
| Flat timing | met across the hierarchy | missed: setup -20.8 ps at SS on 9 endpoints into the lanes (TNS -53.4 ps; `r8`: -59.3 ps on 39); hold -14.6 ps at FF on the top's two scan hops, +4.6 ps across the boundary | harq_top/r9 with harq_lane/r6 |
| Stage margins | each stage leaves its margin (specification, Stage margins) | lane: placement +59.0 against 95 ps, tree and hold repair +26.5 against 40 ps, global route +17.4 against 20 ps (missed, limited by the input port `pool_req_ready`; `r7`: +84.1, +30.9, +19.0); top: placement +105.2 against 105 ps (met), tree and hold repair +18.8 against 80 ps (missed; `r9`: -4.6), global route +45.9 against 45 ps (met) | harq_lane/base of 12-23, harq_top/base of 12-23 (before its ECO) |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the lane through global placement with its constraint and floorplan
checks, the top's synthesis, `signoff run --early` on both levels, and every
own check on its bad inputs (`make selftests`). It took 979 s on this
machine in a rehearsal from a clean clone, and 1,316 s and 1,717 s
(commit `7878ef6`, 12-23) with a top route beside it, and 1,882 s (commit
`2582712`, 12-23, on the new machine, with the lane's build beside it),
most of it in the mutant draws.

The whole sign-off is

    make signoff RUN=top_run LANE_RUN=lane_run

which builds the lane to GDS, the top on the views of the lane's final
database to GDS, runs `signoff` on both levels, and then the own checks on
the layouts and the netlist reset simulation. It takes longer than one
working session on this machine, so it runs outside CI: in the runs of
12-23 the lane took about 3.8 hours to its GDS (7,034 s of it in detailed
route), the top's detailed route alone 9,479 s, and the lane's sign-off
run 3,259 s at `-j 4`; on 12-24, on a new machine, the lane took 4.1
hours (7,776 s in detailed route), its release sign-off run 3,199 s, and
the top from the lane's GDS to the end of global route 48 minutes, its
detailed route 7,119 s on 12 threads and its ECO 11,360 s up to the
SLVT step (two route calls after a DRT-1231 retry) and its final stage 5,125 s. Other targets:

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

This round builds both levels by `make` from a clean checkout, at the
default settings, on an empty `build/`. The lane (`harq_lane/base` of
12-23) is done and signs off (SIGNOFF PASS), under the release bars as
well; the top (`harq_top/base` of 12-23, on that lane's views) was routed,
and its ECO had not ended when its machine was replaced (run record "Top
from a clean checkout"). On the new machine both were built again from an
empty `build/` (12-24): the lane to its GDS in 4.1 hours with every
stage's figure as before, signed off again under the release bars (3,199
s), and the top through detailed route with the same figures (7,119 s on
12 threads, 0 markers), its ECO and final stage (0 markers, after 510
left by the ECO's route) and its GDS. No sign-off run of the top of this
round exists yet, and no release has been made.

Two flow changes came with it. The ECO no longer routes the whole block
again: it reads the route stage's SPEF instead of extracting the database
that it then routes (OpenRCX rewrites the wires that it extracts, review
table F12), keeps the wires of every net that its repair leaves alone,
clock nets included, puts the fillers back, and routes the changed nets
and the small nets beside new cells; a pin that the router refuses an
access point (DRT-1231) gets its net routed again. On the lane it routed
1,731 nets, counted 1,205 markers after the first pass and none at the
end, and took 2,909 s against 3,892 s for `r7`'s full route (review table
F18, run record "Lane from a clean checkout"). The top's tree step now
measures every gate branch before it moves any and keeps the gate levels
of the round with the smallest worst offset, because moved gates share
nets and the rounds diverged (on a trial placement from 35.7 ps to 112 ps);
on `harq_top/base` the first round's 22.0 ps was kept, and the top left
hold repair at +18.8 ps with 1,241 hold buffers (`r9`: -4.6 ps and 5,527).

Lane, `harq_lane/base` of 12-23. Placement left +59.0 ps, the tree and
hold repair +26.5 ps, global route +17.4 ps and detailed route +11.0 ps
extracted, hold +2.6 ps. The ECO swapped 1 cell to SLVT and added 142 hold
buffers, for +15.4 ps and hold +9.9 ps, with no slew or capacitance over
and no router marker; its last stage found nothing to mend. Its whole
sign-off run (`signoff run signoff/harq_lane.toml -D run=base`) passes 27
checks, the RTL proof among them: setup +14.5 ps at SS, hold +9.9 ps at FF
and +22.8 ps at SS, no slew or capacitance over, clock slew 23.5 ps, IR drop
0.85%, DRC and LVS clean, benches, coverage and mutants. Run again with `--record`,
which writes its figures to `runs/signoff.csv` in place of `harq_lane/r7`'s,
it ends **SIGNOFF PASS**; the run before it had failed only the record
check on `r7`'s wire length (502,381 um against 523,270 um).
The own checks pass scan shift (8 chains, 6,748 flops), the layout figures
(55.8% starting utilization, 61.3% final, 19.7% SLVT) and the clock tree
(registers 222.6 to 251.8 ps at SS), and RC correlation fails with 19 of
the 1,000 worst endpoints beyond 5% of the period (mean 5.9 ps); the
placement margin is missed by 36.0 ps, limited by the input port
`pool_req_ready`.

Top, `harq_top/base` of 12-23. Placement left +105.2 ps (margin met),
the tree step kept its first round (worst gate branch 22.0 ps off the
free registers on the estimate, no gate moved) and hold repair left
+18.8 ps with 1,241 hold buffers (`r9`: 5,527), against a margin of 80 ps.
Global route and its repair (448 hold buffers, 1,022 SLVT swaps, 4.0%
SLVT) left +45.9 ps with no overflow. Detailed route took 9,479 s and
ended with no marker at -11.25 ps (TNS -0.011 ns) and hold -32.2 ps on
its extraction, with 146 slew and capacitance misses (`r9`: 15; the worst
479.4 ps at the crossbar's lane word registers). The ECO repaired them
with 204 buffers and 42 resized cells and added 282 hold buffers, 486
cells in all and 3,537 nets to route. Its route met DRT-1231 in the third
pass at the D pin of a gather FIFO register (the net of a placement
buffer), routed that net again and started the route over; the machine
was replaced before it ended. Built again on 12-24, the top repeated
every figure to the ECO's repair, and the ECO's route, now on 12 threads,
was refused the same pin in the same pass. The wider retry of commit
`2582712` (the refused net and the 63 small nets around its pins) worked
as written, since the second call refused no pin, but that call did not
converge: it stopped at 510 router markers (274 metal spacing, 94 shorts,
most on M2 in the top's logic between the lanes, 240 on clock nets that
the router had torn up), unchanged over its last ten passes, which took
no time. The final stage's route, in a new session on the same wires,
cleared all 510 and ended with no marker, and the GDS was written (run
record "Top from a clean checkout", section "ECO of 12-24"). Setup after
the ECO's SLVT step was +7.77 ps and hold -27.67 ps on its extraction;
the final database has no sign-off run yet, so the figures of the rows
below for the top are `r9`'s.

Top, last routed run with a sign-off run, `harq_top/r9` (commit `5f6131c`, on the lanes of
`harq_lane/r6`). It left detailed route at -25.0 ps, and its ECO, which
routed the whole block, closed setup at +6.3 ps and left two hold misses
on scan hops into the pool's command registers (-14.6 ps at FF) and a
crossbar leaf at 113.8 ps of clock slew at TT. Its sign-off run ends
SIGNOFF FAIL on hold, clock slew and the levels check (no lane run for
`harq_lane/r6`'s GDS). Flat timing misses by 20.8 ps at SS on 9 endpoints
from the pool into lanes 1 and 2, the clock tree check finds the registers
at 374.2 to 520.0 ps at SS, and RC correlation 48 endpoints beyond 5%.
Records: "Top on fitted wire estimates", "Scan chains stitched by clock
branch", "Repeaters on harq_top/r8's last slew misses".

Earlier rounds, with the frozen RTL's first signed-off lane (`harq_lane/r6`,
SIGNOFF PASS) and the top with a tree of its own (`harq_top/r8`, SIGNOFF
OPEN on 4 slew pins), are in their run records.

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

Open items, each with its figure, are in `signoff/pending`.
