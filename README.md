# Eulachon-HARQ

Eulachon-HARQ is the compressed HARQ soft-buffer combiner of an NR base-station
uplink baseband, built for ASAP7 at a 1.1 GHz core clock. It keeps the LLRs of
each codeblock between transmissions, Golomb-Rice coded per group of 32 LLRs
in 4-kbit pages, adds a retransmission to the stored copy with saturation, and
hands the combined LLRs to the LDPC decoder in its own clock domain. Four
identical lane partitions (`harq_lane`, 8 SRAMs each) do the coding and
storage; the top (`harq_top`, 6 SRAMs) steers codeblocks, owns the descriptor
table, the page allocator and the overflow pool, and gathers the outputs.

![Routed lane of the present RTL, run harq_lane/base built from commit 7e13435: eight bank SRAMs along the north edge, logic below, ports on the south edge](runs/harq_lane_base_7e13435_final.png)

![Top of the present RTL after its global route stage, run harq_top/base of 12-27 evening: four lanes around the spine, the pool, link and descriptor SRAMs in a row against the spine's north side, the top's logic on both sides of them](runs/harq_top_base_8_grt.png)

The design is **not signed off**: its lane is, its top is not.

- RTL: the present RTL (last change in commit `40c4c3d`, the crossbar's
  field select for each lane) mends the seven faults found at the ports
  after release 1.0 (table under RTL freeze) and passes every testbench
  run.
- Lane: `harq_lane/base` of 12-27 evening, built from synthesis on the
  flow of commit `4abc8fe` (the lane's RTL is that of `7e13435`),
  signs off (**SIGNOFF PASS**, 28 checks: setup +24.5 ps at SS, hold
  +9.6 ps at FF, IR drop 0.73%, clock slew 25.6 ps at TT), with the same
  stage and sign-off figures as the lane of 12-27 (`runs/signoff.csv`
  unchanged by its `--record`).
- Top: `harq_top/base` of 12-27 evening on that lane's views, built from
  synthesis of the present RTL on the top's new power grid. Placement met its margin (+105.2 ps), the
  tree and hold repair left +33.9 ps and hold +9.92 ps, and the global
  route stage, which had stopped on overflow and then on EST-0104 before,
  ran through: no overflow in any of its routes, 41 clock buffers split
  off the slow clock nets, setup +46.9 ps (margin 45 ps: met) and hold
  +1.09 ps on the route's estimates, 42,866 cells. Its detailed route
  (12 threads, from 02:54 on 12-28) converged slowly, mostly on M2:
  22,362 markers after the first pass, 91 left after the stage's last
  pass, 19,689 s in all, every one in the corridor under pool bank 2
  (run record "The top's detailed route on the new grid converges
  slowly"). Extracted, the routed top reads setup -116.4 ps and hold
  -19.5 ps, which the clock repair and the ECO stages after it are there
  to take; the clock repair started at 08:23 on 12-28.
  It has no final database, GDS or sign-off run.
- Release 1.0 is commit `8fe9c63` (run record "Release 1.0"), whose lane
  signed off and whose top ended SIGNOFF OPEN on the clock slew at TT. Its
  RTL has the seven faults above.

See Status, and `signoff/pending` for every open item with its figure.

## Targets and results

Every figure is of the present RTL. The lane's are of `harq_lane/base`
built on 12-27 from commit `40c4c3d` and its sign-off run and own checks;
the lane built again on 12-27 evening on the flow of commit `4abc8fe`
repeated every stage figure (+24.70 ps and hold +9.57 ps at the final stage, 79,276 cells), and its own checks, run on it on
12-28, repeated theirs. The top's are of `harq_top/base` of 12-27 evening on that lane's
views at its last finished stage, the detailed route of 12-28 on
extracted wires, and before it on estimated wires, because the top of the
present RTL has no final database and no sign-off run. Release 1.0's figures are in its run record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, lane | 909 ps | met: +24.5 ps, extracted | harq_lane/base of 12-27 (`40c4c3d`), sign-off |
| Core clock, top | 909 ps | not known: -116.4 ps at SS extracted after the detailed route (9 endpoints into lane 1's pool read data), before the clock repair, ECO and closing stages; +46.9 ps on estimates at the end of the global route stage (stage margin 45 ps met); no sign-off run | harq_top/base of 12-27 evening, detailed route (12-28) |
| Hold at FF and SS, lane | met | met: +9.6 ps at FF, +25.1 ps at SS | harq_lane/base of 12-27 (`40c4c3d`), sign-off |
| Hold, top | met | not known: -19.5 ps extracted after the detailed route, before the ECO stages that repair hold; +1.09 ps on estimates at the end of the global route stage; no sign-off run | harq_top/base of 12-27 evening, detailed route (12-28) |
| Slew, capacitance | within the limits | lane: met at every corner, clock slew 25.6 ps at TT; top: not known, no final database or sign-off run | harq_lane/base of 12-27 (`40c4c3d`), sign-off |
| Lane size | about 73,000 cells (corrected plan; first plan 25,000) | 73,189 synthesized, 79,276 placed and routed | harq_lane/base of 12-27 (`40c4c3d`) |
| Top own logic | about 31,000 cells (corrected plan; first plan 17,000) | 34,397 without buffers and ties (37,682 standard cells synthesized), 41,565 after the tree and hold repair, 42,866 after global route | harq_top/base of 12-27 evening (synthesis, tree and hold repair, global route) |
| Outline | lane at most 25,500 um2, top at most 143,200 um2 | lane 197.64 x 127.98 um (25,294 um2), top 437.292 x 327.24 um (143,100 um2): met | harq_lane/base of 12-27 (sign-off goals), harq_top/base of 12-27 evening (floorplan) |
| Outline ratio | lane about 1.5:1, top about 1.4:1, each within 5% (specification, Floorplan) | lane core 1.55:1, 3.3% off, drawn so that the top keeps a spine of 70.2 um; top core 1.337:1, 4.5% off: met | harq_lane/base of 12-27, harq_top/base of 12-27 evening (floorplan) |
| SLVT share | at most 25% | lane 19.2%; top 2.9% after global route (the stage's cell count; the layout figures check was not run) | harq_lane/base of 12-27 (layout figures); harq_top/base of 12-27 evening, global route |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.73%; top not run | harq_lane/base of 12-27, sign-off |
| DRC and LVS | clean | lane: 0 deck violations, 0 router markers, LVS passed; top: 91 router markers left by the detailed route, under pool bank 2, no GDS | harq_lane/base of 12-27, sign-off |
| RTL proof | netlist equal to the RTL | lane: passed; top: not run | harq_lane/base of 12-27, sign-off |
| Throughput, workload | at least 30.4 LLRs per core cycle | 30.85 | testbench run workload, RTL of `40c4c3d` with the bench of `7491f6f` (run record "The lane built again on a new machine, and the top started again on a mended crossbar") |
| Data beat latency | at most 9 core cycles from the port to the output FIFO | met: 6 of 9 core cycles over 56,288 beats, isolated and back-to-back codeblocks of 1 to 70 groups, and growing combines and new data over stored copies back to back with lane 0's own list and the pool run out; seeds 1 to 60 of the same run at commit `b5e70bf`, before the packer's last mend: at most 8. Groups 2 and 3 at their longest coded length have no slack by derivation, and no run reached that case | testbench run latency, RTL of `40c4c3d` with the bench of `7491f6f` (run record "The lane built again on a new machine, and the top started again on a mended crossbar") |
| First combined beat | at most 16 core cycles after its header | met: 14 of 16, and over seeds 1 to 60 at commit `b5e70bf`, before the packer's last mend | testbench run latency, RTL of `40c4c3d` with the bench of `7491f6f` (run record "The lane built again on a new machine, and the top started again on a mended crossbar") |
| Coverage | 90% of lines and branches | top 99.47% and 99.27%, lane 99.00% and 98.65%. Three packer branches stay unreached: the step that goes on when no word is due at a page need with nothing possible, and the hold-off after an empty grant from a lane's own list; the design review, Unreached branches, argues why no port sequence reaches them | `signoff run --only lock,design,bench,coverage,mutants`, RTL of `40c4c3d` with the bench of `7491f6f` (run record "The lane built again on a new machine, and the top started again on a mended crossbar") |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, lane 29 and 17 (seed 0); every survivor is traced in the design review's table as unobservable at the ports | `signoff run --only lock,design,bench,coverage,mutants`, RTL of `40c4c3d` with the bench of `7491f6f` (run record "The lane built again on a new machine, and the top started again on a mended crossbar") |
| Scan chains | at most 1,000 flops each, balanced, `ldpc_clk` on a chain of its own | lane: met, 8 chains, 6,750 flops, each shifting its pattern after exactly its length; top: not run | harq_lane/base of 12-27, scan shift |
| Clock tree | register clock pins within 5% of the period of their mean | lane: met, registers 205.0 to 248.4 ps at SS, 27.4 ps off the mean of 232.4 ps at worst; top: not run | harq_lane/base of 12-27, clock tree check |
| RC correlation | 1,000 worst endpoints within 5% of the period | lane: missed, 38 endpoints beyond 45.45 ps, mean 10.5 ps, deviation 14.5 ps; top: not run | harq_lane/base of 12-27 |
| Flat timing | met across the hierarchy | not run | |
| Stage margins | each stage leaves its margin (specification, Stage margins) | lane: placement +61.3 against 95 ps, tree and hold repair +15.6 against 40 ps (both missed), global route +30.0 against 20 ps (met); top: placement +105.2 against 105 ps (met), tree and hold repair +33.9 against 80 ps (missed), global route +46.9 against 45 ps (met) | harq_lane/base of 12-27, harq_top/base of 12-27 evening |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the lane through global placement with its constraint and floorplan
checks, the top's synthesis, `signoff run --early` on both levels, and every
own check on its bad inputs (`make selftests`). It took 1,289 s in the CI run of
the last landing, most of it in the mutant draws; a rehearsal from a clean
clone with an empty `HOME` on this round's RTL and flow passed beside the
top's global route at the lowest priority (1,506 s).

The whole sign-off is

    make signoff RUN=top_run LANE_RUN=lane_run

which builds the lane to GDS, the top on the views of the lane's final
database to GDS, runs `signoff` on both levels, and then the own checks on
the layouts and the netlist reset simulation. Every step that its inputs
allow runs: when the top does not build, the lane's sign-off and own
checks and the RTL reset simulation still run. The target fails at the
end if any step failed or could not run, and its last line names each
one. It takes longer than one working session on this machine, so it runs
outside CI. On 12-27 the lane took 2.8 hours from synthesis to GDS beside
other runs (global placement 1,175 s, detailed route 4,409 s on 6
threads, ECO 2,529 s), and on 12-27 evening, beside two trial tops, 4.4
hours (detailed route 7,425 s, ECO 3,665 s); its sign-off run took about
3,100 s and 3,800 s at `-j 3`. On 12-27 evening the top took about 2,200
s from its views to the end of its tree and hold repair (global placement
560 s at `FLOW_THREADS=8`) and 1,514 s in its global route stage on 12
threads. On 12-26 the top of the RTL before
the crossbar change took 5,268 s in detailed route and 3,568 s in the
clock repair on 12 threads, and its ECO 12,260 s. Release 1.0's top
sign-off run took 2,603 s at `-j 12`. Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL=harq_lane RUN=name route` | the lane through placement, clock tree, hold repair, global and detailed route (`9_route.odb`) |
| `make LEVEL=... RUN=... eco` | at the top, a clock buffer for each group of slow sinks of every clock net over 50 ps at SS on the route's extraction, those nets routed again (`9_clock.odb`; the lane passes its routed database on); repair on the extracted wires, SLVT on failing paths, the changed nets routed again with every other net's wires kept (`10_eco.odb`), SLVT on the paths that the new wires leave short (`10_slvt.odb`), repeaters (a clock buffer on a clock net, a chain at most `eco(repeater_span)` apart on a long net) and delay cells (chained, each endpoint timed again after each cell) on the last misses, a route in a new session of those and of any marker that the ECO's route left, and the extracted timing and electrical reports of that database; the lane's is the final database, DEF and netlist (`final.odb`, `final.def`, `final.v`), and at the top it is `10_fix.odb`, on whose extraction a closing round (`11_close`: SLVT on short paths, then repair and a route of the changed nets only where a miss is left) writes the final ones and their reports |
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
`signoff run signoff/harq_lane.toml -D run=base` and
`signoff run signoff/harq_top.toml -D run=base -D lane_run=base`; the top's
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
own. The mends of 12-25 and the packer's mend of 12-26 are the exception:
they change the lane and the top in many places, and the top's outline had
to change as well, so they are laid out by a new run from the changed RTL,
not by an ECO. The last
RTL changes before the freeze, each called for by a run of the first full
pass, and the changes since:

| Commit | Change | Reason |
|---|---|---|
| `72ec328` | The lane sender drives every port from a register, loaded one cycle early with the entry that its select would show | `out_beats` missed its output budget by 22.8 ps in `harq_lane/r4`, through a select on the registered ready that fanned out to every data bit; a lane view's output arc also keeps only the longest path, so that select made the top's hold against it 120 ps optimistic (review table F11) |
| `72ec328` | The crossbar keeps a descriptor register for each lane | a lane that held its header stalled the grants of every other lane (review table F10) |
| `b883b64` | Those registers sample the granted fields while their lane is free | loaded on the grant, they put the descriptor SRAM's read data on four clock gate enables (-321.9 ps after the tree in a first pass of `harq_top/r6`) |
| `6adc275` | The packer's offset registers are a packed array, and synthesis keeps registers out of memory read ports (`-nordff`) | the register proof of `harq_lane/r4` left 1,509 registers unmatched; it passes on `harq_lane/r6` |
| `5f6131c` | The package's `LANE_LLRS` parameter is removed; nothing read it, and the RTL is built for 8 LLRs a lane per cycle only | dead code under the freeze; synthesis of the changed RTL gives netlists identical to those of `harq_lane/r6` and `harq_top/r7` (which `r8` shares) |
| `29a3930` | The combiner's beat counter (`beat_q`) is reset | the four-state netlist simulation of `harq_top/r8` went unknown at core cycle 181 from it: the encoder decodes it into a group's valid, and the netlist loads it at each header as `QN & !QN`, which stays unknown; the lane and top benches pass with it |
| `87a9829` | `in_ready` is gated by the synchronized core reset | at the first `clk` edge after `rst_n` fell, the flop still showed 1 and every channel gave a beat that the reset dropped |
| `9ff7b98` | `out_valid` is gated by the synchronized decoder-side reset | at the first `ldpc_clk` edge after `ldpc_rst_n` fell the decoder took a beat that the rewind then sent again |
| `4882565`, `ef0778a` | Each input stage notes, at a header or release, the operations of the same id that wait on other channels, and its read is dropped until they are served | headers and releases of one id were served in any order, so a release could wipe newer data and a retransmission was rejected |
| `9f92073`, `d631601` | The gather FIFO's write side waits until the read side's reset has risen, through two flops | after a core reset with `ldpc_clk` stopped, a stale commit pointer at a multiple of 16 beats read as the reset value and left every output channel dead |
| `6bbc41d`, `5241985`, `c7e17dc` | The packer asks for a codeblock's head page as its header leaves the combiner, and gives a pool spare back only once an own spare is behind it | a lane working from the pool waited 5 to 15 cycles at each codeblock start, which held data beats past 9 cycles |
| `2b5c479` | The input stage's hold after a combining header ends when the first stored beat is due, and a 5-cycle pause follows group 0 of every codeblock of two or more groups | group 1's stored beats came up to 5 cycles after the data beats, which waited inside the block |
| `77c1dce` | The fetcher takes the old copy's last page from the stream length in the descriptor | word reads stopped at page crossings until the parser reached the next page |
| `efbd480`, `88664de` | Once no page can be had, the packer goes on to its next page need without waiting and overflows there unless a page has become a spare; it holds a second pool spare for a header due behind a crossing and gives a pool spare back from either place once an own page is free; each pool bank serves reads before writes | with the lane's own list and the pool run out, data beats of growing combines and of new data over stored copies waited up to 14 core cycles, and a combine whose copies both lay in the pool read at half rate in stretches |
| `7e13435` | The packer's mark that no page could be had ends with its codeblock and is set only while a codeblock is packed or due, and a header due behind an overflowing codeblock asks for its pool head page at once | the mark outlived the codeblock that set it, so the codeblock behind an overflowed one, or the next one of a lane that had gone idle, overflowed at its first word although pool pages had come back tens of cycles before (design review, M4) |
| `40c4c3d` | Each lane's descriptor register in the crossbar selects its fields from its own round-robin pick among the channels whose waiting header is for that lane, else from the decision bypass; in a cycle that grants the lane this is the grant's channel, and an assertion checks that in every bench run | every top run since release 1.0 missed setup at the crossbar's lane word registers, on the path from a lane's second-entry flag through the grant's channel select to the field registers of all four lanes (-141.49 ps on 23 of them at the final stage of the top of 12-26, design review F19) |

## Status

This section says what holds now; how each round got there is in its run
record (listed in `runs/runs.rst`).

RTL and verification. The RTL is that of commit `40c4c3d` (RTL freeze,
table above), which changed only the crossbar after the packer's last mend
of `7e13435`. Every testbench run passes on both levels (16 on the top,
15 on the lane; 30.85 LLRs per cycle in the workload), and the crossbar's
new assertion holds in all of them; on a copy with a wrong select it fails
the random run. The mutant draw of seed 0 catches 28 of 30 and 19 of 20
on the top and 29 of 30 and 17 of 20 on the lane, and every survivor is
traced in the design review's table. The page model holds the packer's
mended no-page rule (8.7 million states). The four-state reset simulation
of the RTL passes (`make reset-sim`, 32 s). The synthesized netlists of
`harq_top/base` and `harq_lane/base` of 12-27 evening pass the netlist reset
simulation from five power-up states (all 0, all 1, three random seeds;
1,519 s on 12-28 beside other runs, so it runs in `make signoff` and not in CI);
their plain four-state run fails from gate pessimism at core cycle 188
(pending row `reset_sim.netlist`). The netlist runs of the testbench
(sign-off's gatesim) were not run on the present RTL.

Lane, `harq_lane/base` built on 12-27 from commit `40c4c3d`, and again
from synthesis on 12-27 evening on the flow of commit `4abc8fe` with every
stage and sign-off figure the same (run record "The top's grid leaves the
spine's tracks to the signals"), whose lane
RTL is that of `7e13435` (run record "The lane built again on a new
machine, and the top started again on a mended crossbar"). **SIGNOFF
PASS**, 28 checks, recorded in `runs/signoff.csv`: setup +24.5 ps at SS,
hold +9.6 ps at FF and +25.1 ps at SS, IR drop 0.73%, clock slew 25.6 ps
at TT, 86.7 mW, DRC and LVS clean, RTL proof. Every stage and sign-off
figure is the same as that of the lane built from `7e13435` on 12-26. Its
own checks pass scan shift, the layout figures and the clock tree; RC
correlation fails (38 endpoints beyond 5% of the period), and placement
and the tree miss their stage margins.

Top, `harq_top/base` of 12-27 evening on that lane's views (run record
"The top's grid leaves the spine's tracks to the signals"). The spine's east-west nets must cross
every 0.54 um column of the pool row, and the column of each M5 strap pair
had lost 154 of its 586 free M4 tracks to the pads of the M2-to-M5 via
stacks; with the pair 0.6 um apart and the pads on the tracks the worst
column keeps 545 (`make free-tracks`). On that grid the first global route
ended with no overflow after 15 extra passes, the split of slow clock nets
put in 41 clock buffers in one round with no overflow in its incremental
routes, and the repair after it, which had stopped with EST-0104, now
starts once an estimate from placement has cleared the marks that the
split's edits leave in the estimator. The stage ended at +46.9 ps and hold
+1.09 ps on its estimates with 42,866 cells and 2.9% SLVT. The detailed
route of 12-28 took 19,689 s and left 91 router markers, all in the
corridor under pool bank 2, and extracted it reads setup -116.4 ps and
hold -19.5 ps (run record "The top's detailed route on the new grid
converges slowly"). The top has no final database, GDS, sign-off run or
own check on a layout; `make LEVEL=harq_top RUN=base LANE_RUN=base gds`
goes on from its last saved stage.

Known weaknesses, each also in its run record or the design review:

- On the top of 12-26 the routed clock nets were far slower than the
  tree step's estimate where the tree step drove sinks in one channel
  between the pool SRAMs from a buffer in another
  (`clknet_5_24_0_clk_regs`: 454.7 ps of slew at SS routed against
  81.3 ps estimated). The top's global route stage now splits the clock
  nets that its estimate shows over 50 ps (`clock_repair(grt_rounds)`),
  but no top has yet been routed with it.
- The top's spine has few horizontal tracks across the row of pool SRAMs:
  only the corridor below them and M6 over them, and the top's outline is
  at its bound, so the corridor cannot grow. The top's grid now leaves
  the corridor's worst column 2,132 free horizontal tracks instead of
  2,019 (`make free-tracks`), but M2 still keeps only 0.15 of its tracks
  free for the detailed router, and the top's detailed route with that
  took about five and a half hours over 15 passes, most markers on M2 (run record
  "The top's detailed route on the new grid converges slowly"), where
  the route of 12-26 with M2 keeping 0.25 free took two.
  Every marker left stands in the corridor under pool bank 2. A scratch
  global route with M2 keeping 0.25 free on the new grid left 10
  overflowed resources after its 40 extra passes, where 0.15 needed 15.
- The top's new grid (M5 pairs 0.6 um apart, via pads on the tracks) was
  run through the kit's deck only on a 15 x 15 um clip of the corridor,
  not on a whole GDS.
- The crossbar's field select for each lane holds four 64-bit selects
  instead of one (the crossbar grew from 4,620 to 6,397 cells in
  synthesis), and the lane word registers now stand at the crossbar
  rather than beside their lanes.
- The design review's M4 idle case reaches the old fault only through
  about 7 cycles of allocator contention, and nothing at the ports shows
  whether a run reached it.

Open items, each with its figure, are in `signoff/pending`.
