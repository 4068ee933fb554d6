Top from a clean checkout: run harq_top/base of 12-23
=====================================================

``harq_top/base`` of 12-23 is the top built by ``make`` in the clean clone
of the lane's run "Lane from a clean checkout", on the views of that
lane's final database (``harq_lane/base`` of 12-23, ``VIEW_STAGE=final``),
at the default settings (4 placement threads, 8 routing threads).
Synthesis ran with the lane, placement and the tree step at ``4671e94``,
and ``make`` at ``ab3b601`` found every stage up to global route current
and went on from the detailed route; no flow file changed in between. It
is the first top of the current RTL (the combiner's beat counter reset),
the first on a lane whose ECO kept its wires, and the first top with the
tree step that measures every gate branch before it moves any.

The tree
--------

The tree step measured the 48 clock gates against the free registers at
474.6 ps and found the worst branch 22.0 ps off in its first round, so it
moved none and kept those levels::

    tree: free registers at 474.6 ps, 48 clock gates
    tree: gate round 0, worst offset 22.0 ps, 0 gates moved
    tree: levels of the round with 22.0 ps kept, 0 gates moved back

The gated branches stand between 452.6 ps (the crossbar's lane 3 fields)
and 483.2 ps (the header gate of input channel 0) on the estimate. Hold
repair after the tree took 1,241 buffers (``r9``: 5,527, ``r8``: 4,378).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - ``r9``
     - ``base`` of 12-23
   * - synthesis
     - 81 s
     - 34,548 cells
     - 34,558 cells
   * - placement
     - 775 s and 730 s
     - +105.0 ps
     - +105.2 ps, 0.7% SLVT (margin 105 ps, met)
   * - tree and hold repair
     - 339 s and 326 s
     - -4.6 ps, 5,527 hold buffers
     - +18.8 ps, hold +9.0 ps, 1,241 hold buffers, 1.4% SLVT (margin
       80 ps, missed by 61.2 ps)
   * - global route and repair
     - 1,105 s
     - +16.0 ps after 152 SLVT swaps
     - -66.9 ps and hold -46.5 ps before repair; 448 hold buffers,
       1,022 SLVT swaps, +45.9 ps, 4.0% SLVT, 0 overflow (margin 45 ps,
       met)
   * - detailed route, extracted
     - 9,479 s
     - -25.0 ps, hold -14.3 ps, 0 markers
     - -11.25 ps, hold -32.22 ps, 0 markers, 146 slew and capacitance
       misses
   * - ECO
     - not finished
     - 14 SLVT swaps, 486 hold buffers, full route, +6.3 ps, hold -14.6 ps
     - 204 buffers and 42 resized cells on slew, 282 hold buffers, no SLVT
       swap, 3,537 nets to route; the route started over after DRT-1231
       in its third pass and had not ended when the session closed

The detailed route took 9,479 s on 8 threads, twice ``r9``'s 4,776 s; the
first session's route of this run was stopped with its session in the
third pass, and this one started again from the global-route database.
It ended with no marker after nine passes (18,009 after the first).

Slew after the route
--------------------

The routed top had 146 slew and capacitance misses before the ECO
(``r9``: 15), the worst 479.4 ps against 320 ps at the D pins of the
crossbar's lane words 93 and 221, then the descriptor table's read
decoders (423.6 ps) and lane 1's ``in_llr`` inputs (412.8 ps). The
repair before the route left these nets within the limit on the
estimate, so the route's wires on them are longer than the estimate
allows for; the ECO's repair took them back with 204 buffers and 42
resized cells (195 misses on its own reading). Read from the routed
database, the drivers of the 25 worst pins that have plain instance names
are buffers of the placement stage's repair (``place*``, BUFx3 and BUFx5
at fanouts of 2 to 5) on 22 of them, an AO221 gate on one and a scan
register of the pool on the other three; none is a hold buffer. The
crossbar's lane word pins were not traced. This is the open question
of the closure issue's section on the top's electrical rules: the margin
that the repair before the last route leaves.

ECO
---

The ECO read the route stage's SPEF and found setup at -11.25 ps, hold at
-32.2 ps and 146 slew and capacitance misses. Its repair, on those wires
with estimates for the new nets only::

    [INFO RSZ-0034] Found 195 slew violations.
    [INFO RSZ-0039] Resized 42 instances.
    [INFO RSZ-0038] Inserted 204 buffers in 168 nets.
    slvt: 0 cells swapped to SLVT
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 327 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -32.217 | -343.403 | u_crossbar/lane_word[254]$_DFF_P_/SI
    final |       0 |     280 |            0 |    +0.0% |  10.050 |   0.000 | u_gather/held_beats[30]$_DFFE_PP_/SI
    eco: 486 cells added, 0 removed, 528 new or moved, 3537 nets changed of which 2454 beside new or moved cells
    eco: 121342 fillers taken out, 120654 put back, 2729 small ones in the gaps

After the slew repair the SLVT step found no path under its threshold and
``repair_timing`` no setup miss, so no swap was made. The new nets were
timed without parasitics (EST-0027, wire load models), so that reading is
optimistic where they lie; the extraction after the route decides.
The route of the 3,537 nets, with every other net's wires kept, counted
8,989 markers after its first pass (the lane: 1,205 for 1,731 nets) and
667 after its second, each pass about 30 minutes on 8 threads. In the
third pass it stopped::

    [ERROR DRT-1231] Pin u_gather/g_channel\[0\].u_fifo/entry\[317\]$_DFF_P_/D does not have access point
    eco: no access point at u_gather/g_channel\[0\].u_fifo/entry\[317\]$_DFF_P_/D, net net5280 routed again

``net5280`` is the net of a placement repair buffer (``place5280``,
BUFx2 in SLVT) to the D pins of eight entries of that FIFO, routed by the
route stage. The retry took its wires out, and the router's work of the
first two passes was lost with the error, so the second call started from
the first pass again. The cause of the missing access point was not
found; read on the routed database, the refused register has a scan enable
net of 14 pins and its neighbours' small nets around it. The second call
counted 9,506 markers after its first pass and 1,178 after its second,
and went past the place of the first call's stop (70% of the third pass)
to 80% with 1,016 markers and no DRT-1231; the session closed there, at
22:25 on 12-23, before the call ended.

Since a call at a fixed thread count repeats itself, a retry that takes
out only one net's wires may meet the same pin again. A retry that also
takes out the wires of the small nets (at most ``eco(neighbour_pins)``
pins) of the refused pin's cell, of the other cells on its net and of the
cells beside them, and stops the stage when the same pin is refused
twice, was written and tried with a stand-in for the router call on
``9_route.odb`` (62 nets for this pin; the second refusal stopped it). The
branch it was written on did not outlive that session's machine; the same
retry was written again into ``main`` at ``2582712`` (12-23, 23:15),
before the next clean-checkout build, and no route has met it yet.

Again on a new machine
----------------------

The machine of this run was replaced while its ECO was routing, and the
run's databases went with it. The top was built again by ``make
LEVEL=harq_top RUN=base LANE_RUN=base VIEW_STAGE=final gds`` in the clean
clone of the lane's second build (run record "Lane from a clean
checkout", section "Again on a new machine"), at ``0948f0c``: synthesis
on 12-23 at 23:08 beside the lane, and every later stage from 12-24 03:26,
when the lane's GDS was written. That commit runs the tree, repair and
routing stages on 12 threads instead of 8 and has the wider DRT-1231
retry in the ECO; placement ran on 8 threads (``FLOW_THREADS=8``), which
gives the same result as 4. The stages up to global route repeated the
figures of 12-23 to the picosecond, in shorter times on a machine shared
only with the lane's sign-off run::

    margin: place: worst setup slack 105.2 ps, margin 105 ps, met
    margin: cts: worst setup slack 18.8 ps, margin 80 ps, missed by 61.2 ps, recorded
    [INFO RSZ-0032] Inserted 1195 hold buffers.      (after the tree)
    [INFO RSZ-0032] Inserted 46 hold buffers.
    [INFO RSZ-0032] Inserted 446 hold buffers.       (global route)
    [INFO RSZ-0032] Inserted 2 hold buffers.
    slvt: 1022 cells swapped to SLVT
    groute: 0 overflow left after the incremental route
    margin: grt: worst setup slack 45.9 ps, margin 45 ps, met

Times: synthesis 70 s, scan 12 s, floorplan 10 s, grid 211 s, global
placement 665 s, placement 654 s, tree 157 s, hold repair 219 s, global
route 884 s. The detailed route started at 04:26 on 12 threads and ended
at 06:17 after 7,119 s (9,479 s on 8 threads on 12-23), with the same
passes and figures as on 12-23::

    [INFO DRT-0199]   Number of violations = 18009.    (first pass)
    [INFO DRT-0199]   Number of violations = 2813.
    [INFO DRT-0199]   Number of violations = 2006.
    [INFO DRT-0199]   Number of violations = 64.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations after detailed route
    worst slack max -11.25
    worst slack min -32.22

The records of that session had been landed before the route ended;
the ECO that ``make`` started after it was stopped when the session
ended, and the next session (12-24, from 06:57) started the ECO again
on the saved ``9_route.odb`` in the same clone at ``0b2f19a`` (flow content as at
``0948f0c``).

ECO of 12-24
------------

The ECO started again at 06:59 on the saved ``9_route.odb`` and repeated
the repair of 12-23 line for line (195 slew misses, 42 resized cells, 204
buffers, no SLVT swap, 282 hold buffers, 3,537 nets to route). Its route,
now on 12 threads, counted 8,989 markers after the first pass and 667
after the second, and the router refused the same pin in the third pass
as on 8 threads, so the refusal does not depend on the thread count::

    [ERROR DRT-1231] Pin u_gather/g_channel\[0\].u_fifo/entry\[317\]$_DFF_P_/D does not have access point
    eco: no access point at u_gather/g_channel\[0\].u_fifo/entry\[317\]$_DFF_P_/D, net net5280 and 63 nets around its pins routed again

The wider retry of ``2582712`` took the wires of those 64 nets out and
started the route again. The second call refused no pin, so the retry
did what it was written for, but it did not converge: 9,557 markers after
its first pass, then 1,175, 961, 517, 511, and 510 in each of the ten
passes after that, the last nine of them taking no time at all (the
router found no worker it could change). It ended after 1 h 39 min with
510 markers (``10_eco_drc.rpt``)::

    eco: 510 violations after detailed route
    worst slack max -13.91                 (extracted, before the SLVT step)
    worst slack min -27.67
    eco: 16 slew and capacitance violations routed
    slvt: 10 cells swapped to SLVT
    worst slack max 7.77
    worst slack min -27.67

By type: 274 metal spacing, 94 shorts, 97 end-of-line keep-out, 16
end-of-line spacing and 29 cut spacing; 347 of them on M2 and M1. They
lie in the top's logic between the lanes (y from 150 to 200 um), most
under the gather FIFOs (x 350 to 420 um), the pool and the descriptor
table. 240 of the 510 involve a clock net, 184 a supply rail. Read from
the two databases with OpenROAD's Python interface (a one-off reading of
``9_route.odb`` and ``10_slvt.odb``, not a committed check): the cells
under the markers stand where the route stage left them, mostly the clock
tree's BUFx12f buffers of the FIFO entries' and descriptor entries' gated
clocks; every clock net in a marker carries a non-default rule of the
tree step (``CTS_NDR_*``); and 96 of the 114 clock nets in markers have
wires of another length than after the route stage. The ECO's scripts
take no clock net's wires out (the neighbour nets are signal nets only),
so the router itself tore these clock nets up while it mended markers of
new signal wires beside them. That the second call's last nine passes
took no time points at the router's state after the first call's error
in the same session rather than at the wires: the final stage's route,
in a new session on the same wires, cleared them (below).

The hold miss left after the ECO's route, -27.67 ps, is at the pool's
bank 2 SRAM write data pin (``u_pool/g_bank[2].u_bank/u_macro/wd_in[3]``).
The final stage (``eco_fix.tcl``) placed six cells, four repeaters on the
four nets over the slew and capacitance limits and a delay cell in front
of each of the two hold endpoints under zero (-27.7 ps and -5.5 ps at the
write data pins of the pool's bank 2 and bank 3 SRAMs), and routed again
in a new session, which started from the 510 markers and ended with
none (5,125 s for the stage)::

    [INFO DRT-0199]   Number of violations = 428.
    [INFO DRT-0199]   Number of violations = 143.
    [INFO DRT-0199]   Number of violations = 116.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco_fix: 0 violations after detailed route
    final: 39228 cells, 5740.1 um2, LVT 34562, RVT 3045, SLVT 1621 (4.1%)

The GDS was streamed at 11:40 (514 s). So the wider retry needs its second
call in a new session: a retry inside the session that met DRT-1231
inherits a router that no longer mends its markers. That change is not
made yet. The final database has no timing figure of its own yet: a
sign-off run and the own checks were started on it too late in the
session to end before it closed.

Sign-off of the first final stage (12-24)
-----------------------------------------

``signoff run signoff/harq_top.toml -D run=base -D lane_run=base -j 8``
ran from 15:08 in the clean clone, on the final database and GDS of 11:40
and on the lane's release sign-off run of 12-24 under ``build/signoff``,
in 3,767 s (the DRC deck took the longest)::

    SIGNOFF FAIL harq_top (not signed off): 26 passed; failed: levels, record; open: slack, clocks

- Timing: setup +28.9 ps at SS (``g_channel[0].u_input_stage/header_lane[0]``
  to ``u_crossbar/lane_word[231]``), +159.9 ps at TT, +202.6 ps at FF;
  hold +26.8 ps at SS, +9.2 ps at TT, and -13.0 ps at FF on 1 of 14,818
  endpoints, the pool's bank 2 SRAM data pin
  ``u_pool/g_bank[2].u_bank/u_macro/wd_in[3]``, in both modes (open under
  ``harq_top:slack``).
- Clocks: port skew within 36.8 ps at FF against 45.45 ps; clock slew at
  TT 128.69 ps against 60 ps at ``u_crossbar/lane_word[110]/CLK``, 62 of
  6,810 clock pins over (open under ``harq_top:clocks``; below).
- IR drop 1.84% on VDD and 1.31% on VSS against 2%, with the lanes loaded;
  power 409.6 mW on the workload at TT, lanes included.
- DRC deck (258 rules), GDS against the database, routing (0 opens, 0
  shorts, 0 rule violations), LVS by tracing, the RTL proof, gate-level
  simulation, benches, coverage and mutants pass.
- ``levels`` now finds the lane's run and passes it, so the pending row
  ``harq_top:levels`` had nothing under it and failed for that; the row is
  taken out.
- ``record`` failed on ``r9``'s figures in ``runs/signoff.csv``: cell area
  5,740.6 um2 against 6,078.2, power 409.65 mW against 62.42 (``r9`` had
  the lanes without load), setup 0.0289 ns against 0.0063, wire length
  588,130 um against 547,305.

Own checks on the same database: scan shift passes (40 chains: the 32
lane chains each as one flop, six core chains of 919 flops and one of
914, and the ``ldpc_clk`` chain of 364); the layout figures pass (39,228
cells, SLVT 4.1%, 78.0% utilization, 77.2% at the start); RC correlation
fails with 29 of the 1,000 worst endpoints beyond 45.5 ps (mean 5.4 ps,
deviation 18.8 ps, from -86.7 to 59.0 ps; the status outputs, where the
estimate is pessimistic, and the crossbar's lane words). Clock tree and
flat timing were left for the final database below.

The hold miss. The final stage had put one delay cell (BUFx2 in RVT) in
front of the pin at -27.67 ps on the ECO's extraction. Sign-off times the
cell at 27.3 ps, but the slack rose by 14.7 ps only: the inverter before
it now drives the cell's input and no longer the wire to the SRAM, so it
is faster, and the worst edge changed from a falling to a rising one at
the pin. The stage had added one cell whatever the miss.

The clock slew. Timed again at TT on sign-off's TT SPEF (a one-off probe,
not a committed check), 64 register and gate clock pins are over 60 ps:
the crossbar's field gate ``g_fields[1]`` (an ICG) at 152.2 ps, fed by the
leaf ``clkbuf_leaf_2_clk`` (BUFx8) over 191.1 um of wire for a span of
144.3 um, and gate ``g_fields[3]`` at 128.2 ps over 144.3 um; five
level-3 nets of ``g_fields[1]``'s subtree (7 to 14 pins, 82.3 to 128.7
ps), routed on about three times their span (91.4 um for 32.6 x 7.0 um);
one of ``g_fields[3]`` (99.2 ps), a split net (97.8 ps) and two register
leaves (62 ps). Every one of these nets has the same wire length in
``9_route.odb`` as in the final database, so neither the ECO nor the final
stage made them: the tree step put the two field gates far from the leaf
that feeds them, and the route stage gave the gated subtrees' clock
wires, which carry the tree's non-default rule, long detours. The cure
is in the tree step (the gates' place and the subtrees' clustering), and a
top built again from the tree takes about 7 hours; it was not tried in
this session.

Final stage again, with delay cells timed in a chain (12-24)
------------------------------------------------------------

Two changes to the final stage (``eco_fix.tcl``), commits ``79baeae`` and
``cb72d28``:

- A hold endpoint now takes delay cells in a chain, and after each round
  the endpoints are timed again in the same session; an endpoint still
  under ``eco_fix(hold_target)`` (10 ps) takes one more cell, at most
  ``eco_fix(hold_cells)`` (4) in all, and one whose setup slack falls
  under ``eco(setup_margin)`` takes none. The old net keeps its extracted
  wire up to the cells, which stand at the endpoint, and the cells' own
  nets are timed without wire, which gives them less delay than they will
  have once routed.
- The stage routes whenever the ECO's router report lists a marker, with
  or without misses to mend, so that markers left by a route that met
  DRT-1231 are always taken up by a route in a new session.

The new settings are in an array of their own, so only the final stage's
stamp changed and ``make`` redid the last SLVT step (the same 10 swaps)
and the final stage on the same ``10_eco.odb``. The lane's final stage at
``cb72d28``, run on a copy of ``harq_lane/base``'s ``10_eco.odb``, wrote
a ``final.odb``, DEF and netlist byte for byte the same as the lane's of
12-24 (it has no hold cell set and its ECO left no marker), so the lane
databases stand for that commit too.

The first try stopped with signal 11 when the endpoints were timed the
second time, and ``make``'s fallback session (``ECO_FIX_REPEATERS=0``)
started; it was stopped by hand. Probes on a copy of ``10_slvt.odb``
found the cause: the stage searched the hold path and then the setup path
of an endpoint and read the hold path's slack after the second search,
which frees the paths of the first. Each slack is now read before the
next search. Up to its route, the stage then gave::

    eco_fix: round 2, hold -17.4 ps, setup 655.7 ps at u_pool/g_bank[2].u_bank/u_macro/wd_in[3] after 1 cells
    eco_fix: round 2, hold 3.0 ps, setup 609.4 ps at u_pool/g_bank[3].u_bank/u_macro/wd_in[26] after 1 cells
    eco_fix: round 3, hold -6.6 ps, setup 630.8 ps at u_pool/g_bank[2].u_bank/u_macro/wd_in[3] after 2 cells
    eco_fix: round 3, hold 14.1 ps, setup 581.7 ps at u_pool/g_bank[3].u_bank/u_macro/wd_in[26] after 2 cells
    eco_fix: round 4, hold 4.1 ps, setup 606.6 ps at u_pool/g_bank[2].u_bank/u_macro/wd_in[3] after 3 cells
    eco_fix: u_pool/g_bank[2].u_bank/u_macro/wd_in[3], 4 delay cells, hold 14.7 ps before the route
    eco_fix: u_pool/g_bank[3].u_bank/u_macro/wd_in[26], 2 delay cells, hold 14.1 ps before the route

The first cell's -17.4 ps on these estimates against sign-off's -13.0 ps
on the routed one-cell database shows the estimate erring on the safe
side by about 4 ps. Each further cell gained about 10.7 ps at FF, less
than half the first cell's 27.3 ps of delay, since the worst edge at the
pin is then the rising one.

The stage placed four repeaters and six delay cells, routed them with 32
neighbouring nets and the ECO's 510 markers in a new session (400, 143,
116 and 0 markers after its four passes), and wrote the final database
in 5,645 s: 39,232 cells, 5,740.4 um2, LVT 34,562, RVT 3,049, SLVT 1,621
(4.1%). The GDS followed in 650 s (18:15).

Sign-off of the second final stage (12-24)
------------------------------------------

``signoff run ... -j 12`` from 18:19 at ``cb72d28``, in 2,603 s::

    SIGNOFF FAIL harq_top (not signed off): 26 passed; failed: slack, levels, record; open: clocks

``slack`` and ``levels`` failed only because their pending rows had
nothing under them any more, and ``record`` on ``r9``'s figures; the rows
were taken out (commit ``d2c4e16``) and a run with ``--record`` followed
(next section).

- Setup +28.9 ps at SS (as before), +159.9 ps at TT, +202.6 ps at FF.
- Hold met in both modes: +26.8 ps at SS, +16.2 ps at TT, +0.1 ps at FF.
  The pool's bank 2 and bank 3 data pins that the stage mended are off
  the worst list; the worst at FF is now the address pin of the bank 1
  SRAM (``u_pool/g_bank[1].u_bank/u_macro/addr_in[4]``), which the ECO's
  extraction had not put under zero and which nothing mended. A margin
  of 0.1 ps is met but leaves nothing for a different extraction.
- Clock slew at TT unchanged, 128.69 ps on 62 of 6,810 pins (open).
- Port skew within 36.8 ps at FF; slew and capacitance within the limits
  at every corner (worst data slew 0.282 ns at SS against 0.32 ns).
- IR drop 1.84% on VDD and 1.31% on VSS; power 409.65 mW; DRC, LVS by
  tracing, routing, the RTL proof and every bench pass.

Own checks on this database:

- Scan shift passes (40 chains) and the layout figures pass (SLVT 4.1%,
  78.0% utilization).
- RC correlation fails: 29 of the 1,000 worst endpoints beyond 45.5 ps
  (mean 5.0 ps, deviation 18.7 ps, from -85.6 to 59.0 ps).
- Clock tree fails: register clock pins at 405.8 to 488.6 ps at SS around
  432.0 ps, 477 of 6,442 more than 45.5 ps off, the worst 56.6 ps (a free
  register leaf of the pool), then the input stages' header gate
  branches (up to 53.9 ps) and channel 3's gather FIFO entry gates (up to
  51.2 ps); at FF 7 pins beyond, 50.3 ps at worst (``r9``: 374.2 to 520.0
  ps at SS, 97.4 ps off).
- Flat timing with ``harq_lane/base`` fails setup by 6.4 ps at SS on 10
  endpoints (TNS -45.1 ps): the pool's ``request_valid[1]`` register,
  clocked at 475.4 ps, into lane 2's pool read data registers, clocked at
  392.5 ps, through three of the lane's hold buffers at its input (89.5 ps
  for the first, on the wire from the top). Hold passes, +22.8 ps at SS
  and +28.2 ps at FF across the boundary (skew -5.8 to 84.4 ps). ``r9``
  missed setup by 20.8 ps on 9 endpoints.

Sign-off with the figures recorded (12-24)
------------------------------------------

At ``d2c4e16`` (the pending rows ``harq_top:slack`` and ``harq_top:levels``
taken out), ``signoff run signoff/harq_top.toml -D run=base -D
lane_run=base -j 12 --record`` from 19:09 on the same databases::

    SIGNOFF OPEN harq_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's figures to ``runs/signoff.csv`` in place of ``r9``'s:
cell area 5,740.9 um2, die 143,198 um2, wire length 588,133 um, power
409.649 mW, setup +0.028941 ns, hold +0.000117 ns. The hand-off views of
the top were written by ``make LEVEL=harq_top RUN=base LANE_RUN=base
handoff-level`` in the same clone. This run is the top of release 1.0
(run record "Release 1.0").
