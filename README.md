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

![Routed top, run harq_top/base of 12-24: four lanes around the spine, the spine SRAMs and the top's logic in the middle](runs/harq_top_base_final.png)

The design is **not signed off**. Its present RTL mends seven faults that
were found at the ports after release 1.0 (a beat taken at the first edge
of either reset, headers and releases of one id served out of the order
taken, output channels dead after a core reset with `ldpc_clk` stopped,
data and first beats later than their bounds in back-to-back codeblocks,
data beats later than 9 core cycles once a lane's own pages and the pool
run out, and a codeblock lost behind an overflowed one although pool pages
had come back). That RTL passes every testbench run. Its lane,
`harq_lane/base` built from commit `7e13435`, drawn at 1.55:1 so that the
top keeps a spine of 70.2 um and about 1.34:1, was built to GDS and signs
off (**SIGNOFF PASS**, 28 checks: setup +24.5 ps at SS, hold +9.6 ps at
FF, IR drop 0.73%, clock slew 25.6 ps). The top of the present RTL,
`harq_top/base` on that lane's views, was started again on 12-26 and had
reached detailed route when this round ended, so the top has no sign-off
run on the present RTL, and the top's layout figures below are still those
of release 1.0, built from the RTL before these mends. The top of the RTL
before the packer's last mend was routed earlier on 12-26 and missed setup
by 33.0 ps, two data slews and the port skew of `clk` in a partial
sign-off run (run record "The top of the present RTL routed, and its clock
nets repaired after the route").

Release 1.0 is the tag `v1.0` (run record "Release 1.0"), built by `make`
from a clean checkout on 12-24:

- Lane, `harq_lane/base` of 12-24: **SIGNOFF PASS**, and under the release
  bars (`signoff run --release`, 29 checks). Setup +14.5 ps at SS and hold
  +9.9 ps at FF on its extracted wires; its own clock tree, layout and
  scan checks pass; RC correlation (19 endpoints beyond 5% of the period)
  and the stage margins do not.
- Top, `harq_top/base` of 12-24 on the lane's views: SIGNOFF OPEN on one
  listed item. Setup +28.9 ps at SS, hold +0.1 ps at FF and +26.8 ps at
  SS, no slew or capacitance over, IR drop 1.84%, DRC and LVS by tracing
  clean, RTL proof passed; open: clock slew at TT, 128.69 ps against
  60 ps on 62 of 6,810 clock pins (two crossbar field gates far from the
  leaf that feeds them, and their subtrees' long wires from the route
  stage). Its own checks miss the clock tree balance (registers up to
  56.6 ps from their mean at SS against 45.5 ps), RC correlation (29
  endpoints beyond) and flat timing across the lane boundary (-6.4 ps at
  SS on 10 endpoints into lane 2). Its outline, 1.29:1, is not within 5%
  of the specification's 1.4:1.

See Status, and `signoff/pending` for every open item with its figure.

## Targets and results

The top's rows of layout figures give release 1.0, whose RTL is that of
commit `8fe9c63`, before the mends of 12-25, because the top of the present
RTL has not been routed. The lane's rows give both: release 1.0's lane
(`harq_lane/base` of 12-23) and the lane of the present RTL
(`harq_lane/base` built from commit `7e13435`, named "present RTL" below).
Throughput, latency, coverage and mutants are of the present RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, lane | 909 ps | met: +24.5 ps extracted on the present RTL (the lane of commit `fecaca7` before the packer's last mend: +20.6 ps); release 1.0 +14.5 ps (`r7`: +13.8 ps) | harq_lane/base of `7e13435` and of 12-23, sign-off |
| Core clock, top | 909 ps | met: +28.9 ps at SS, extracted (`r9`: +6.3 ps) | harq_top/base of 12-24, sign-off |
| Hold at FF and SS, lane | met | met: +9.6 ps at FF, +25.1 ps at SS on the present RTL; release 1.0 +9.9 ps and +22.8 ps | harq_lane/base of `7e13435` and of 12-23, sign-off |
| Hold, top | met | met: +0.1 ps at FF (an SRAM address pin of the pool that no stage mended), +16.2 ps at TT, +26.8 ps at SS; the first final stage of the same run left -13.0 ps at FF (`r9`: -14.6 ps) | harq_top/base of 12-24, sign-off |
| Slew, capacitance | within the limits | lane: met at every corner, clock slew 25.6 ps on the present RTL (release 1.0: 23.5 ps); top: met at every corner (worst 0.282 ns at SS against 0.32 ns), clock slew missed, 128.69 ps at TT against 60 ps on 62 of 6,810 clock pins of the crossbar's gated clocks (`r9`: 113.8 ps on 29, `r8`: 57.2 ps) | harq_lane/base of `7e13435` and of 12-23, harq_top/base of 12-24, sign-off |
| Lane size | about 73,000 cells (corrected plan; first plan 25,000) | 73,189 synthesized and 79,276 placed and routed on the present RTL; release 1.0 73,479 in the scan netlist, 79,916 placed and routed | harq_lane/base of `7e13435` and of 12-23 |
| Top own logic | about 31,000 cells (corrected plan; first plan 17,000) | 31,281 without buffers and ties (34,548 synthesized), 39,232 placed and routed (`r9`: 44,104) | harq_top/r9 (synthesis, the same netlist since), harq_top/base of 12-24 |
| Outline | lane at most 25,500 um2, top at most 143,200 um2 | lane 197.64 x 127.98 um (25,294 um2) on the present RTL, 194.832 x 130.68 um (25,460.6 um2) in release 1.0; top 430.488 x 332.64 um (143,197.5 um2) in release 1.0, and 437.292 x 327.24 um (143,100 um2) in the present plan: met | harq_lane/base of `7e13435` and of 12-23, harq_top/base of 12-24, sign-off goals; plan: harq_top/plan70 |
| Outline ratio | lane about 1.5:1, top about 1.4:1, each within 5% (specification, Floorplan) | present RTL: lane core 1.55:1, 3.3% off (met), drawn so that the top keeps a spine of 70.2 um; top core 1.337:1, 4.5% off (met in the plan; the top of the present RTL is not routed). Release 1.0: lane 1.49:1 (met), top 1.29:1, 7.9% off (missed). A 62.64 um spine that gave 1.36:1 on the narrower lane overflowed in global route | harq_lane/base of `7e13435`, harq_top/plan70 (floorplan); release 1.0: harq_lane/base and harq_top/base of 12-24 |
| SLVT share | at most 25% | lane 19.2% (present RTL; release 1.0 19.7%), top 4.1% | harq_lane/base of `7e13435` and of 12-23, harq_top/base of 12-24 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.73% (present RTL; release 1.0 0.85%); top 1.84% (VDD), 1.31% (VSS) with the lanes loaded | harq_lane/base of `7e13435` and of 12-23, harq_top/base of 12-24, sign-off |
| DRC and LVS | clean | lane: 0 deck violations, 0 router markers, LVS passed (`harq_lane/base` of `7e13435`, and of 12-23); top: 0 router markers, 0 deck violations (258 rules), 0 shorts, 0 opens, LVS by tracing passed (`harq_top/base` of 12-24) | sign-off runs |
| RTL proof | netlist equal to the RTL | lane: passed (present RTL and release 1.0); top: passed (release 1.0) | sign-off runs (harq_lane/base of `7e13435` and of 12-23, harq_top/base of 12-24) |
| Throughput, workload | at least 30.4 LLRs per core cycle | 30.85 | testbench run workload, commit `b5e70bf` |
| Data beat latency | at most 9 core cycles from the port to the output FIFO | met: 6 of 9 core cycles over 56,288 beats, isolated and back-to-back codeblocks of 1 to 70 groups, and growing combines and new data over stored copies back to back with lane 0's own list and the pool run out (before the page mends of the packer and the pool: 10 of 9 at the run's first miss, up to 13 with every miss let through; before those of 12-25: 11 of 9). Seeds 1 to 60 of the same run: at most 8. Groups 2 and 3 at their longest coded length have no slack by derivation, and no run reached that case | testbench run latency, commit `b5e70bf` |
| First combined beat | at most 16 core cycles after its header | met: 14 of 16, also over seeds 1 to 60 (before the mends of 12-25: 17 of 16, a 4-group combine behind a 3-group one; before the page mends, seed 2 of the new cases: 17) | testbench run latency, commit `b5e70bf` |
| Coverage | 90% of lines and branches | top 99.47% and 99.27%, lane 99.00% and 98.65% (before the overflow run's cases of an empty pool grant and a head page due right after the last own page: top 99.09% and 98.78%, lane 98.30% and 97.75%). Three packer branches stay unreached: the step that goes on when no word is due at a page need with nothing possible, and the hold-off after an empty grant from a lane's own list; the design review, Unreached branches, argues why no port sequence reaches them | `signoff run --only lock,design,bench,coverage,mutants`, commit `dfaa4b4` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, lane 29 and 17 (seed 0); every survivor is traced in the design review's table as unobservable at the ports | `signoff run --only lock,design,bench,coverage,mutants`, commits `b5e70bf` and `dfaa4b4` |
| Scan chains | at most 1,000 flops each, balanced, `ldpc_clk` on a chain of its own | met: lane 8 chains, 6,750 flops on the present RTL (release 1.0: 6,748), each shifting its pattern after exactly its length; top 7 core chains of 914 to 919 flops and the `ldpc_clk` chain of 364 | harq_lane/base of `7e13435` and of 12-23, harq_top/base of 12-24, floorplan check, scan shift |
| Clock tree | register clock pins within 5% of the period of their mean | lane: met, registers 205.0 to 248.4 ps at SS, 27.4 ps off the mean of 232.4 ps at worst on the present RTL (release 1.0: 222.6 to 251.8 ps, 18.0 ps off); top: missed, registers 405.8 to 488.6 ps at SS, 477 of 6,442 more than 45.5 ps off the mean of 432.0 ps, worst 56.6 ps (`r9`: 374.2 to 520.0 ps, 97.4 ps off) | clock tree check, harq_lane/base of `7e13435` and of 12-23, harq_top/base of 12-24 |
| RC correlation | 1,000 worst endpoints within 5% of the period | lane: 38 endpoints beyond 45.45 ps, mean 10.5 ps, deviation 14.5 ps on the present RTL (missed; the lane of commit `fecaca7` before it: 5, release 1.0: 19, `r7`: 6, `r6` with the fit: 0); top: 29 beyond, mean 5.0 ps, deviation 18.7 ps (missed; `r9`: 48, `r8` before the fit: 393) | harq_lane/base of `7e13435` and of 12-23, harq_top/base of 12-24 |
| Flat timing | met across the hierarchy | missed: setup -6.4 ps at SS on 10 endpoints from the pool into lane 2 (TNS -45.1 ps; `r9`: -20.8 ps on 9, `r8`: -59.3 ps on 39); hold met, +22.8 ps at SS, +28.2 ps at FF across the boundary | harq_top/base of 12-24 with harq_lane/base of 12-24 |
| Stage margins | each stage leaves its margin (specification, Stage margins) | lane: placement +61.3 against 95 ps, tree and hold repair +15.6 against 40 ps (both missed), global route +30.0 against 20 ps (met) on the present RTL (the lane of commit `fecaca7` before it: +61.0, +34.3, +27.5; release 1.0: +59.0, +26.5, +17.4; `r7`: +84.1, +30.9, +19.0); the present top (`harq_top/base`, not routed): placement +102.6 against 105 ps, tree and hold repair -34.7 against 80 ps, global route +41.8 against 45 ps after 1,566 SLVT swaps (all three missed; on the lane of commit `fecaca7`: +105.0, +6.8 and -34.9); release 1.0's top: placement +105.2 against 105 ps (met), tree and hold repair +18.8 against 80 ps (missed; `r9`: -4.6), global route +45.9 against 45 ps (met) in release 1.0 | harq_lane/base of `7e13435`, harq_top/base started on it; harq_lane/base of 12-23, harq_top/base of 12-23 (before its ECO), both repeated to the picosecond on 12-24 |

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
1,702 s (commit `16702af`, 12-25, beside the lane's detailed route),
2,099 s (commit `53d2dca`, beside the top's global route), 1,612 s
(commit `b5e70bf`, beside the lane's detailed route) and 1,172 s (commit
`1d0df74`, beside the top's global route) and 1,165 s (commit `3411d2a`,
beside the top's global route), most of it in the mutant draws.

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
SLVT step (two route calls after a DRT-1231 retry) and its final stage 5,125 s (5,645 s with the chained delay cells of `cb72d28`); the top's whole sign-off run took 3,767 s at `-j 8` and 2,603 s at `-j 12`. Other targets:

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

## Status

Second round of 12-26 (run record "The no-page mark mended, and both
levels built again from it"). The packer's mark that no page could be had
outlived its codeblock, so a codeblock behind an overflowed one, or the
next one of a lane that had gone idle, overflowed although pool pages had
come back (design review, M4). The mark now ends with its codeblock, and a
header due behind an overflow asks for its head page at once (commit
`7e13435`). The specification's pool answer times under contention now read as in
its Top units. The overflow run got the three cases, which fail before the
mend; both benches pass, the latency run still gives 6 and 14 core
cycles, and coverage and mutants are unchanged. The page model has the
mended rule and a check that fails on the old one. The lane was built
again from synthesis and signs off (**SIGNOFF PASS**, 28 checks, recorded
in `runs/signoff.csv`); its own scan, layout and clock tree checks pass,
and RC correlation fails with 38 endpoints. The final stage now puts a
clock buffer on a clock net and chains of repeaters on long nets, and at
the top a closing round follows it, both tried on the earlier top's
database (scratch runs `harq_top/cr2` and `cr3`: -54.86 ps after the final
stage, -24.11 ps after the closing round). The top was started again on
the new lane's views; its global route needed M6 to keep no tracks free
(4 overflowed cells at the east edge of pool bank 2) and then gave +41.8 ps
and hold +9.0 ps on its estimate, where the top on the earlier lane had
-34.9 ps. Its detailed route took 5,268 s and left no router violation;
extracted, it gives setup -71.87 ps and hold -69.09 ps (the top on the
earlier lane: -121.06 and -127.34 ps). The clock repair, ECO, final stage
and closing round were not run in this round.

Round of 12-26 (run record "The top of the present RTL routed, and its
clock nets repaired after the route"). The top of the present RTL,
`harq_top/base`, was routed in 7,142 s with no router violation. Its
extracted timing was far from the global route's: setup -121.06 ps and
hold -127.34 ps. The hold miss came from the clock, whose routed level
nets on M4 and M5 gave up to 454.7 ps of slew at SS where the tree step
had counted 44.4 ps on estimated wires (42 clock nets over 50 ps). A new
stage between route and ECO (`9_clock`) gives each such net a clock buffer
for each group of slow sinks and routes the changed nets again: 62
buffers, 3,818 s, 10 nets left over 50 ps (the longest feeds, up to
389.4 ps on `net8683`), setup -70.01 ps and hold -91.59 ps. The ECO
stopped twice on a filler name that the clock repair's session had left
in the database (mended in `0aba5ea`). The third attempt routed with no
router violation and gave setup +6.62 ps and hold -4.42 ps on its own
extraction after 326 SLVT swaps (-228.28 ps before them). Its final stage
and GDS followed with no router violation. A partial sign-off run
(`--only parasitics,slack,clocks,electrical`) passes clock slew at TT
(33.9 ps against 60 ps, release 1.0's open item) and fails setup (-33.0 ps
at SS on 15 endpoints), two data slews (406.8 ps against 320 ps) and the
port skew of `clk` (84.3 ps against 45.45 ps, the crossbar's lane word
registers); the rest of sign-off and the own checks were not run on it. The testbench's overflow run got two directed cases (an empty pool
grant, and a head page due right after the last own page), which reach
two of the packer's branches that no run reached. The three left are
argued unreachable in the design review, Unreached branches. The Murphi
models were brought to the present RTL (second pool spare, pool spares
given back from either place, no wait once no page could be had, and the
input stages' order notes); the page model found that the mark of no
page outlives its codeblock (design review, M4, open). The lane was
signed off again with `--record`.

Second round of 12-25 (run record "Latency with the pages run out, and
lanes drawn wider for the top's spine"). With lane 0's own list and the pool
run out, data beats of growing combines and of new data over stored copies
reached the output FIFO up to 13 core cycles after the port took them. The
latency run got those cases (lane 0 filled to 30, 34 and 38 pages), which
failed on the RTL before the mend and pass after it: the packer no longer
waits for a page once none can be had, holds a second pool spare for a
header due behind a page crossing, and the pool's banks serve reads before
writes (table above). The whole latency run gives 6 of 9 core cycles for a
data beat and 14 of 16 for a first beat over 56,288 beats, and seeds 1 to
60 of it at most 8 and 14. The global route of the top on the 62.64 um
spine of the first round overflowed in the corridor under the pool SRAMs
(8,817 cells after 3 passes), so the spine is 70.2 um again and the lane is
drawn at 1.55:1, which gives the top 1.337:1 within the die area goal
(trial `harq_top/plan70`, 874 overflowed cells after 3 passes at global
placement).

The lane of the present RTL, `harq_lane/base` built from commit
`fecaca7`, ran every stage again from synthesis in 2.6 hours (global
placement 1,018 s, detailed route 3,951 s on 6 threads, 0 violations;
ECO 2,176 s, 121 hold buffers; 79,140 cells, 197.64 x 127.98 um). Its
sign-off run (`signoff run signoff/harq_lane.toml -D run=base -j 6`,
1,488 s, beside the top's placement) ends **SIGNOFF PASS** with 29
checks: setup +20.6 ps at SS, hold +5.4 ps at FF and +21.3 ps at SS, IR
drop 0.61%, clock slew 17.4 ps at TT, 86.5 mW, wire 525,819 um, DRC and
LVS clean, RTL proof, benches, coverage and mutants. Run again on 12-26
with `--record` (`-j 2`, 4,200 s beside the top's route, with the bench
of commit `dfaa4b4`), it ends **SIGNOFF PASS** with the same figures and
wrote them to `runs/signoff.csv` in place of release 1.0's lane. Its own
checks pass scan shift (8 chains, 6,750 flops), the layout figures (55.9%
starting utilization, 61.4% final, 19.3% SLVT) and the clock tree
(registers 221.2 to 253.3 ps at SS, 22.2 ps off the mean at worst), and
RC correlation fails with 5 endpoints beyond 5% of the period (mean
6.4 ps). Placement and the tree miss their margins (+61.0 and +34.3 ps
against 95 and 40 ps), global route meets its own (+27.5 ps against 20).

The top of the present RTL, `harq_top/base` on that lane's final views,
was started at the end of the round: placement +105.0 ps (margin met),
the tree and hold repair +6.8 ps (margin of 80 ps missed), and its global
route stopped the run with 30 overflowed cells after 30 extra passes (the
flow allows none). All 30 are horizontal, one over capacity each, in the
corridor under pool banks 2 and 3, in the gcell columns at x = 238.3,
249.1 and 259.9 um, where the VDD straps on M3, M5 and M7 stand in one
column and their vias take horizontal tracks (run record "Latency with the
pages run out, and lanes drawn wider for the top's spine"). With M4 and M6
keeping less of their tracks free (now the flow's setting), the same
database routed globally with none left, and the stage's repair then left
one endpoint at -34.9 ps (the descriptor SRAM's read data into the
crossbar's lane word) against its margin of 45 ps, and hold at -31.7 ps
for the ECO. `make` repeated that global route in the run itself (1,507 s,
the same figures), and its detailed route was cut by the session's end. It
has not been routed, so its rows above and its
items in `signoff/pending` give release 1.0. Its clock slew at TT (release
1.0's open item) was not worked on in this round.

First round of 12-25. Five faults were found by driving the top's ports against
the interface description and mended in the RTL (table above), each with a
testbench case that failed before the mend and passes after it: the reset
checks now hold from the first edge at assertion times spread over the
period, the latency run times every beat in core cycles at the output
FIFO, and the release run serves headers and releases of one id across
channels. The latency mend needed the lane as well as the top. The top's
plan was changed to reach about 1.4:1 within the die area goal.

The lane of the present RTL, `harq_lane/base` of 12-25, was built from an
empty `build/` to GDS in 2.8 hours (detailed route 4,624 s on 6 threads,
0 markers; ECO 2,953 s, 119 hold buffers, its route ending with no marker, 79,390
cells). Its sign-off run (`signoff run signoff/harq_lane.toml -D
run=base -j 6`, 1,731 s) ends **SIGNOFF PASS** with 29 checks: setup
+18.8 ps at SS, hold +9.3 ps at FF and +17.8 ps at SS, IR drop 0.79%,
clock slew 17.7 ps at TT, 86.6 mW, DRC and LVS clean, RTL proof, benches,
coverage and mutants. Its own checks pass scan shift (8 chains, 6,749
flops), the layout figures (55.9% starting utilization, 61.4% final,
18.8% SLVT) and the clock tree (registers 223.3 to 249.5 ps at SS), and
RC correlation fails with 5 endpoints beyond 5% of the period (19 in
release 1.0). The placement and tree margins are missed (+66.5 and -0.1
ps against 95 and 40 ps), global route's is met. The first sign-off run
failed structure alone, on 18 allowances for descriptor bits that the lane
now reads; the allowance was taken out. The route stage's log was cut at
16 kB when a second make invocation started the same stage by mistake and
was stopped after about two minutes; the stage's database and reports come
from the first session alone.

The top of the present RTL, `harq_top/base` of 12-25, was started on that
lane's views: placement +105.3 ps (margin met), the tree and hold repair
+21.9 ps with 1,034 hold buffers (margin of 80 ps missed). Its global
route was still running extra iterations against overflow 25 minutes in
(release 1.0's took 884 s in all), which points at the narrower spine of
the new plan; it had not ended when the session ended. The top is not
routed, so its layout rows and its sign-off items in `signoff/pending`
still give release 1.0.

The round of 12-23 and 12-24 (release 1.0) built both levels by `make`
from a clean checkout, at the default settings, on an empty `build/`. The
lane (`harq_lane/base` of
12-23) is done and signs off (SIGNOFF PASS), under the release bars as
well; the top (`harq_top/base` of 12-23, on that lane's views) was routed,
and its ECO had not ended when its machine was replaced (run record "Top
from a clean checkout"). On the new machine both were built again from an
empty `build/` (12-24): the lane to its GDS in 4.1 hours with every
stage's figure as before, signed off again under the release bars (3,199
s), and the top through detailed route with the same figures (7,119 s on
12 threads, 0 markers), its ECO and final stage (0 markers, after 510
left by the ECO's route) and its GDS. The top's first sign-off run found
hold -13.0 ps at FF on one SRAM data pin that the final stage had given a
single delay cell; the final stage now chains delay cells and times each
endpoint again after each one (commit `cb72d28`), and built again on the
same ECO database it met hold. The top ends SIGNOFF OPEN on the clock
slew at TT alone (run record "Top from a clean checkout", sections from
"Sign-off of the first final stage" on).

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
the final stage put four repeaters and, with the chained delay cells of
`cb72d28`, six delay cells in (four at the pool's bank 2 SRAM data pin,
two at bank 3's), and routed them with the 510 markers in a new session
to none (5,645 s). Sign-off: setup +28.9 ps at SS, hold +0.1 ps at FF,
+16.2 ps at TT and +26.8 ps at SS, no slew or capacitance over, IR drop
1.84% (VDD) and 1.31% (VSS) with the lanes loaded, 409.65 mW on the
workload at TT, DRC, LVS by tracing, routing, the RTL proof, benches,
coverage and mutants pass; the clock slew at TT stays open (128.69 ps
on 62 pins; the two crossbar field gates stand 144 and 101 um from the
leaf that feeds them, and their subtrees' wires, unchanged since the
route stage, run about three times their span). Own checks: scan shift
and layout figures pass; the clock tree (56.6 ps off the mean at
worst), RC correlation (29 beyond) and flat timing (-6.4 ps at SS into
lane 2) fail, each a listed miss.

Top of the round before, `harq_top/r9` (commit `5f6131c`, on the lanes of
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

Verification. Every testbench run passes on both levels on the RTL of
12-25 (16 on the top, 15 on the lane; 30.85 LLRs per cycle in the
workload). The mutant draw of seed 0 catches 28 of 30 and 19 of 20 on the
top and 29 of 30 and 17 of 20 on the lane, and every survivor is traced in
the review table. The four-state reset simulation of the RTL passes. The
netlist runs of the bench and the synthesized netlists' reset simulation
have not been run on the RTL of 12-25. The synthesized netlists of the
earlier RTL
(scratch runs `harq_lane/rs` and `harq_top/rs`) are run from five power-up
states (all 0, all 1, three random seeds): no control output is unknown
after either reset and the 83 control outputs trace the same in every run.
The plain four-state run of those netlists still fails from gate
pessimism (38,851 unknown samples from core cycle 188, the encoder's group
length sums loaded as `QN & !QN`; 40,133 from cycle 181 before the beat
counter's reset), and the netlist check takes 12 minutes, so it runs in
`make signoff` and not in CI.

Open items, each with its figure, are in `signoff/pending`.
