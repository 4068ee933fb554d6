Mends of 12-25 and the top's new plan
=====================================

Five faults of the RTL were found by driving the top's ports against the
interface description: a beat taken at the first ``clk`` edge after
``rst_n`` fell and at the first ``ldpc_clk`` edge after ``ldpc_rst_n`` fell,
headers and releases of one id served out of the order taken, output
channels dead after a core reset with ``ldpc_clk`` stopped, and data and
first beats later than their bounds in back-to-back codeblocks. The
testbench got a case for each, which failed on the RTL of release 1.0, and
the RTL was mended until every case passed (README, RTL freeze). The
latency mend changed the lane, so both levels are laid out again, and the
top's plan was changed at the same time to come within 5% of 1.4:1.

Testbench on the RTL of release 1.0
-----------------------------------

The new checks, run by ``signoff run ... --only bench`` on the RTL of
commit ``8fe9c63``, failed as follows::

    latency: channel 0 id 21 beat 11 of 32: FIFO write 11 core cycles after
      the beat was taken, bound 9
    core_reset: in_ready 1111 at a clk edge during the core reset
    ldpc_reset: out_valid 1111 at the first edge; the codeblock was sent
      again whole (33 beats)
    release: channel 2 id 21 (combine) beat 0 of 8: got cd909822384366,
      expected cd9057f2378365

The first beat of a 4-group combine right behind a 3-group one came 17
cycles after its header, and a scratch probe at the output FIFO write found
data beats of 13 cycles in a longer sequence. With ``+failures`` the
core-reset run also showed no beat at ``out_`` for 5,000 cycles after the
reset with ``ldpc_clk`` stopped.

Causes of the late beats, as traced with that probe on channel 0 alone:

- The packer of a lane that works from the pool asked for a codeblock's
  head page only after the codeblock before had ended, so each start
  waited 5 to 15 cycles for the grant and the encoder's 8-beat group
  buffer stopped the combiner (the encoder's room fell for 6 cycles in
  the first transmission of id 21).
- A pool spare went back as soon as an own page was free, so a crossing
  or start a few cycles later found no spare.
- Group 1's stored beats are ready 16, 18, 20 and 22 cycles after the
  header, 1 to 2 cycles after the data beats that the old hold let in.
- The fetcher stopped word reads at each page crossing of the old copy
  until the parsed group headers showed that the stream went on.

After the mends
---------------

On the merged RTL (commit ``152e66e`` and the testbench changes after it)
every run passes on both levels. The latency run times 19,184 beats with
``ldpc_clk`` at 100 ps, so that the FIFO write is the last ``clk`` edge
before ``out_valid``::

    latency: data 6 of 9 core cycles, first beat 14 of 16, crossing 3
      ldpc_clk edges, 19184 beats timed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL
     - RTL of 12-25
   * - data beat, core cycles
     - 11 (13 in the probe's sequence)
     - 6
   * - first beat, core cycles
     - 17
     - 14
   * - workload, LLRs per core cycle
     - 30.84
     - 30.85
   * - top's own cells, synthesized
     - 34,548
     - 36,392 (order notes and their compares, about 1,450)
   * - lane cell area at the floorplan
     - 8,379.5 um2 (``harq_lane/r6``)
     - 8,326.5 um2
   * - mutants, top and lane (seed 0)
     - 28 and 19, 29 and 18
     - 28 and 19, 29 and 17

Top plan
--------

The top's height is the two lanes and the spine, and its width is now what
a die area of 143,100 um2 leaves, so the ratio follows the spine. A spine
of 70.2 um gave 1.29:1. At 62.64 um the corridor under the spine SRAMs is
18.65 um, above the plan's floor of 14 um (the 14.4 um of ``harq_top/r2``
had overflowed, with the pool read ports of that day).

Run ``harq_top/fp`` is a trial of that plan on the placed view of
``harq_lane/base`` of 12-25 (``VIEW_STAGE=6_place``)::

    plan: core 440.532 x 322.920 um (1.364:1), caps 21.01 um
    plan: corridor 18.65 um under the spine SRAMs
    placed: 36476 cells, 5283.4 um2, LVT 35853, RVT 396, SLVT 227 (0.6%)
    margin: place: worst setup slack 105.0 ps, margin 105 ps
    check: core 440.5 x 322.9 um (1.36:1), utilization 14.1%
    check: floorplan and scan targets met

The grid was built without a PDN error, and the IR check's feed points
were generated again from it. The floorplan check, which now holds the
outline within 5% of the specification's ratio, fails the same database
when the ratio is set to 1.5 (1.364 is 9% off). Its hold repair after the
tree stopped at the buffer limit (RSZ-0060, 9,002 buffers, -1,694 ps),
because a placed lane's view has no clock tree, so the trial ends at
placement.

.. image:: harq_top_fp.png

The cells fill the spine between the lanes, densest at its west end
(input stages and descriptor table) and east end (gather), and the caps
beside the lanes stay almost empty.

Lane of 12-25
-------------

``harq_lane/base`` of 12-25 was started from the merged RTL on an empty
``build/``, with the same flow as release 1.0::

    plan: row layout, core 193.320 x 129.060 um (1.50:1), utilization 55.9%
    placed: 75718 cells, 9191.3 um2, LVT 60918, RVT 67, SLVT 14733 (19.5%)
    margin: place: worst setup slack 66.5 ps, margin 95 ps, missed by 28.5 ps
    margin: cts: worst setup slack -0.1 ps, margin 40 ps, missed by 40.1 ps
    margin: grt: worst setup slack 23.9 ps, margin 20 ps, met

Release 1.0's lane left +59.0, +26.5 and +17.4 ps at the same stages. The
tree and hold repair lost 66.6 ps here against 32.5 ps then, and the cause
was not traced. Detailed route took 4,624 s on 6 threads (7,776 s in
release 1.0) and left +5.1 ps and hold +3.5 ps on its extraction, with no
marker. Its log was cut at 16 kB: a second make invocation, for the top's
feed points without ``VIEW_STAGE=6_place``, started the lane's route stage
again, and was stopped after about two minutes. The route stage writes
its database and reports only at its end, so they come from the first
session alone. The ECO (2,953 s) added 119 hold buffers and swapped no
cell, its route ended with no marker, and the final stage found nothing
to mend::

    worst slack max 18.96
    worst slack min 9.27
    eco_fix: 0 nets over the slew or capacitance limit
    eco_fix: 0 router markers left by the ECO's route
    final: 79390 cells, 9713.5 um2, LVT 62382, RVT 2094, SLVT 14914 (18.8%)

The first sign-off run failed ``structure`` alone, on 18 allowances for
unread descriptor bits (the stream length) that the fetcher now reads. With
the allowance taken out the whole run passes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS harq_lane: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (base of 12-23)
     - base of 12-25
   * - setup at SS, hold at FF (sign-off)
     - +14.5 ps, +9.9 ps
     - +18.8 ps, +9.3 ps
   * - IR drop, clock slew at TT
     - 0.85%, 23.5 ps
     - 0.79%, 17.7 ps
   * - die
     - 194.832 x 130.68 um
     - 194.4 x 130.14 um (25,299 um2)
   * - cells, SLVT
     - 79,916, 19.7%
     - 79,390, 18.8%
   * - register clock pins at SS
     - 222.6 to 251.8 ps
     - 223.3 to 249.5 ps
   * - RC correlation, endpoints beyond 5%
     - 19
     - 5

Scan shift (8 chains, 6,749 flops) and the layout figures pass, and RC
correlation fails (mean 6.4 ps, deviation 13.8 ps, worst 59.0 ps at bank
1's address register).

.. image:: harq_lane_base_1225_final.png

Top of 12-25
------------

``harq_top/base`` of 12-25 was started on the final views of that lane::

    placed: 36494 cells, 5294.9 um2, LVT 35716, RVT 467, SLVT 311 (0.9%)
    margin: place: worst setup slack 105.3 ps, margin 105 ps, met
    tree: slew round 1, worst 44.5 ps at SS, 1 drivers over 40.0 ps, 0 changed
    margin: cts: worst setup slack 21.9 ps, margin 80 ps, missed by 58.1 ps

Its global route was still running extra iterations against overflow
(GRT-0101) 25 minutes in, where release 1.0's top finished global route in
884 s, so the corridor of 18.65 um under the spine SRAMs may be too narrow
for this plan. The run had not ended when the session ended, and the top
was not routed.

Not run
-------

The netlist runs of the bench, the equivalence proof and every layout
check of the present RTL wait for its layout. The Murphi models of the
page protocol and the descriptor pipeline were not changed for the order
notes or the new spare rule, and were not run.
