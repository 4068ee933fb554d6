Latency with the pages run out, and lanes drawn wider for the top's spine
=========================================================================

With lane 0's own list and the pool run out, data beats of growing combines
and of new data over stored copies reached the output FIFO up to 14 core
cycles after the port took them, against the bound of 9. The testbench got
these cases in its latency run, and the RTL was mended in the packer and in
the pool's bank arbiters. The lane is built again, and since the top's
narrower spine of 12-25 did not route, the lane is drawn at 1.55:1 so that
the top keeps the spine of 70.2 um.

Testbench on the RTL before the mend
------------------------------------

The latency run now fills lane 0 with 30, 34 and 38 pages of two-page
codeblocks, stores ids 0 to 11 (1 + (7j mod 70) groups) over the last own
pages and the pool, and then sends their retransmissions back to back, or
new data for them back to back. Run on the RTL of commit ``0ef5d16`` it
stopped at its first miss::

    latency: channel 0 id 9 beat 176 of 256: FIFO write 10 core cycles
      after the beat was taken, bound 9

With every failure let through, seeds 1 to 9 gave 35 to 65 late data beats
each, of 10 to 13 cycles, and seed 2 a first beat 17 cycles after its
header. Storage outcomes that the interface leaves open near the overflow
are learnt by the model in these cases only, and everything that follows is
checked against them (the commit message of ``e77e186`` says what the model
allows).

Causes
------

A scratch probe of 160 sequences (the issue's steps at fills of 30 to 38
pages, both variants, 16 seeds each) timed every beat at the FIFO write and
traced the packer, the combiner and the pool ports of lane 0.

- With no spare, no grant on its way and both lists empty, the packer went
  on without a page at index 0 while no word was due, and looked again each
  cycle. A page that came back meanwhile made it ask, and it then stopped
  4 to 6 cycles for the grant with beats behind it.
- A lane working from the pool holds one pool spare. When a codeblock's
  last page crossing took it, the next codeblock's head page was asked for
  only then, and its first piece waited 7 cycles for the grant.
- The pool banks took turns between a lane's read and write ports. With
  the old and the new copy of a combine both in the pool, the read rate
  halved in stretches and the combiner waited for stored beats (beats 11 to
  13 of a 43-group combine, 10 cycles).

Fixes
-----

- Once the packer has found no page possible it does not wait at its next
  page need: the step that needs the page starts the overflow, unless a
  page has become a spare by then (``bare_q`` in ``harq_packer``).
- With a header due behind a codeblock that is still packed, a second pool
  spare is asked for. A pool spare in either place goes back once an own
  page is free. The first version of this gave a pool page back only from
  the first place, and the latency run of seed 5 found a pool page still
  held as a spare after every codeblock had been released
  (``status_pool_free`` 15 of 16).
- Each pool bank serves reads first, then writes (``harq_pool``).

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - Packer mended
     - Packer and pool mended
   * - probe, 160 sequences with late data beats
     - 123, worst 14 cycles
     - 1, 10 cycles
     - not run
   * - latency run, other seeds
     - seeds 1 to 9 all late
     - seed 12 of seeds 1 to 24 late, 10 cycles
     - none of seeds 1 to 60, worst data beat 8 cycles
   * - latency run as signed off
     - 10 of 9 at its first miss
     - 7 of 9, first beat 14 of 16
     - 6 of 9, first beat 14 of 16, 56,288 beats

The probe is not in the repository. Its last column was not run, because
the latency run of 60 seeds covers the same sequences with more kinds of
contents.

Top global route on the spine of 62.64 um
-----------------------------------------

The global route of ``harq_top/base`` of 12-25 (lane ``harq_lane/base`` of
12-25, spine 62.64 um, corridor 18.65 um) ran 30 extra passes, relaxed a
clock net's non-default rule (GRT-0273) and started 30 more; it was stopped
after about 50 minutes. A global route of its 7_hold database limited to 3
passes left 8,817 overflowed cells, 8,427 of them horizontal, nearly all in
x 220 to 280 um and y 120 to 200 um, the corridor under the pool SRAMs::

    violation type: Horizontal congestion
      srcs: net:lane_out_beats[24] net:lane_out_llr[143] ... net:u_pool/net6748
      comment: capacity:28 usage:29 overflow:1

Release 1.0 routed with a spine of 70.2 um (corridor 26.22 um). The top's
height is two lanes and the spine, so the lane is now drawn at 1.55:1
(``floorplan(plan_aspect)``), within 5% of the specification's 1.5:1, and
the spine is 70.2 um again.

Trial of the new plan
---------------------

``harq_top/plan70`` takes the present RTL and the placed view of
``harq_lane/base`` built from commit ``fecaca7`` (197.64 x 127.98 um) through global placement:
die 437.292 x 327.24 um (143,100 um2), core 1.337:1, caps of 15.61 um,
corridor 26.23 um::

    plan: core 436.212 x 326.160 um (1.337:1), caps 15.61 um
    plan: corridor 26.23 um under the spine SRAMs

A global route of 3 passes with the flow's layer adjustments, run on each
level's global placement, compares the two plans:

.. list-table::
   :header-rows: 1

   * - Plan
     - Overflowed cells
     - Overflow, horizontal and vertical
     - Where
   * - spine 62.64 um, lane 1.49:1 (``harq_top/fp``)
     - 6,412
     - 9,092 (8,469 and 623)
     - x 220 to 280 um, y 120 to 200 um, under the pool SRAMs
   * - spine 70.2 um, lane 1.55:1 (``harq_top/plan70``)
     - 820
     - 874 (381 and 493)
     - spread, at most 102 in a 20 um square

The flow's own trial route (``make route-trial``, 30 passes at a flat
adjustment of 0.25 on every layer, before the tree, so the clock and scan
enable nets are still single nets of up to 6,977 pins) left 5,205 on the new
plan after 51 minutes, 2,728 of it on M2, with the input stage of channel 3
and the descriptor table's nets in 345 cells each. It was not run on the
old plan, so it gives no comparison, and it is not a judge of the flow's
global route, which starts after the tree with the adjustments above. The
new plan's global route after the tree has not been run.

Lane of the page mends
----------------------

``harq_lane/base`` was built again from synthesis on, from commit
``fecaca7`` (the page mends, drawn at 1.55:1): floorplan 197.64 x 127.98 um
at 55.9%, global placement 1,018 s, detailed route 3,951 s on 6 threads
with 0 violations, ECO 2,176 s with 121 hold buffers, 79,140 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane of 12-25 (1.49:1)
     - This lane (1.55:1)
   * - placement, margin 95 ps
     - +66.5
     - +61.0
   * - tree and hold repair, margin 40 ps
     - -0.1
     - +34.3
   * - global route, margin 20 ps
     - +23.9
     - +27.5
   * - detailed route, extracted
     - +5.1
     - -29.2 on 2 endpoints (one unpacker decoder, ``beat_full`` to ``view``)
   * - sign-off setup at SS, hold at FF
     - +18.8, +9.3
     - +20.6, +5.4

Its sign-off run ends::

    SIGNOFF PASS harq_lane: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

with IR drop 0.61%, clock slew 17.4 ps at TT, 86.5 mW and 525,819 um of
wire. Scan shift, the layout figures and the clock tree check pass; RC
correlation fails with 5 endpoints beyond 5% of the period, all at
unpacker decoder registers where the estimate is optimistic::

    rc: 1000 endpoints, placement minus rcx slack: mean 6.4 ps, standard
      deviation 13.6 ps, from -36.6 to 62.6 ps, 5 beyond 5% of the period

Not run: the sign-off with ``--record``.

Top on this lane
----------------

``harq_top/base`` of the present RTL and plan, on this lane's final views:
placement +105.0 ps against 105 ps (met), the tree and hold repair +6.8 ps
against 80 ps (missed). Its global route ran 30 extra passes and stopped
the run::

    Error: grt.tcl, 20 groute: overflow 30 over 0

All 30 cells are horizontal and one over capacity, in the corridor under
pool banks 2 and 3 (x 232 to 276 um, y 131 to 155 um), at x = 238.26,
249.09 and 259.92 um. The VDD straps of the grid stand there in one column
on M3 (238.59 um), M5 (238.57 um) and M7 (239.51 um), 10.8 um apart, and
the corridor holds about 310 cells in a 5 by 28 um strip at the first
column, so the vias of the straps take the horizontal tracks that the
crossing signals need. Release 1.0's top, on the same spine and grid with
narrower lanes and fewer top cells (before the order notes of 12-25),
ended its global route with none.

A global route of the same database with M4 and M6 keeping 0.1 and 0.05 of
their tracks free (0.15 and 0.1 before), run outside make on a copy of its
7_hold database, ended with none left after 26 extra passes::

    groute: 0 overflow left, at most 0
    margin: grt: worst setup slack -34.9 ps, margin 45 ps, missed by
      79.9 ps, recorded

The flow takes these shares. The stage's repair and 1,597 SLVT swaps left
one failing endpoint, the descriptor SRAM's read data into the crossbar's
lane word (``rd_out[37]`` to ``u_crossbar/lane_word[250]``, -34.9 ps); every
other endpoint has +45.5 ps or more. Release 1.0's top left +45.9 ps at
this stage. Detailed route was not run on it.
