Top on fitted wire estimates: run harq_top/r9
=============================================

``harq_top/r9`` is the top of commit ``5f6131c`` on the lanes of
``harq_lane/r6``, from synthesis to GDS at 8 threads. Against ``r8`` it
brings the fitted wire RC, the constraints read again after each SPEF
(review table F14), SLVT swaps at global route, a slew limit on the lane
view's inputs (review table F15), a tree step that balances on the fit's
clock arrival ratios (0.907 for the registers, 0.809 for the lane pins) in
place of the hand-set 0.89 with a gate tolerance of 12 ps instead of 30,
no global-route overflow allowed, and repeaters in the last stage. Its
lanes' views were written again by the view stage of this commit (the
input slew limit), from the same database of ``harq_lane/r6``.

The tree
--------

With 12 ps of tolerance the tree step moved 30 of the 48 clock gates up
the tree over eight rounds without settling: the worst branch stood 29.7 ps
from the free registers before and 32.3 ps after. A gate moved up gains a
buffer stage but takes a longer wire from a net further away, so the gather
FIFO's entries of channel 2 went from 477 to 506 ps and back in successive
rounds. The lanes were tapped from one net and balanced to within
+14.4 ps (lane 0) and -17.8 ps (lane 3, one delay buffer) of the top's
registers on the scaled estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - ``r8``
     - ``r9``
   * - placement
     - 145 s
     - +105.1 ps (``r7``'s)
     - +105.0 ps
   * - tree
     - 147 s
     - not kept
     - +10.2 ps
   * - hold repair
     - 195 s
     - +1.9 ps, 4,164 and 214 hold buffers
     - -4.6 ps, 5,351 and 176 hold buffers
   * - global route and repair
     - 582 s
     - -22.4 ps, 2 overflow
     - -38.1 ps before repair; 1,053 hold buffers, 152 SLVT swaps, +16.0 ps,
       0 overflow after 30 passes at most
   * - detailed route, extracted
     - 4,776 s
     - -52.8 ps, TNS -0.67 ns
     - -25.0 ps, TNS -0.05 ns, hold -14.3 ps, 0 markers
   * - ECO
     - 4,245 s
     - 224 slews before, 1,368 SLVT swaps, 642 hold buffers, +19.5 ps,
       4 slews after
     - 15 slews before, 14 SLVT swaps, 486 hold buffers, 5 more swaps
       after the route, +6.3 ps, hold -14.6 ps, 0 slews after, 0 markers
   * - final
     - 29 s
     - 43,552 cells, 4.1% SLVT
     - 44,104 cells, 1.4% SLVT

The fitted estimate took the slews before the ECO from 224 to 15 and the
SLVT swaps from 1,368 to 19. The route stage reads its own extraction as
sign-off does, so its figure (-25.0 ps) is the one the ECO starts from.

The hold repair after the tree took more buffers than in ``r8``. Timed
again (run record "Scan chains stitched by clock branch"), 2,429 of the
3,150 endpoints it mended are scan hops between flops of different clock
branches, which the chains' order made; the flow now stitches by branch.

The ECO's last route left two hold misses at FF, both scan hops into the
pool's command registers (-14.6 ps from a crossbar lane word, whose clock
arrives 67.6 ps before the capturing register's, and -1.2 ps). The ECO
repairs hold before it routes the block again with the clock nets, so the
route moved them.

The final stage now gives such endpoints a delay cell (BUFx2 in RVT) and
routes the changed nets again. Tried on a copy of ``r9``'s database
(folder ``harq_top/r9hold``), with the 149 small nets of the neighbouring
cells, its repair route counted 614 markers after its first pass and 257
after its second and then stopped::

    [ERROR DRT-1231] Pin u_gather/g_channel\[3\].u_fifo/entry\[346\]$_DFF_P_/SE does not have access point

This is the third scan enable pin of a gather FIFO entry to stop a repair
route, and its net was not routed again: a pin that keeps its wire is
refused an access point once the router works on the block again. The
remedy that the tool notes suggest, taking the flagged nets' wires out too
and routing again, costs one more route of about 20 minutes for each pin
it finds and was not tried in this session. When the repair route fails,
make now runs the stage again without repeaters, which writes the ECO's
database unchanged with its misses.

Sign-off
--------

``signoff run signoff/harq_top.toml -D run=r9 -D lane_run=r6 --record``
ends SIGNOFF FAIL with 25 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - ``r8``
     - ``r9``
   * - setup at SS
     - +19.5 ps
     - +6.3 ps
   * - hold at FF
     - +0.2 ps
     - -14.6 ps on 2 scan hops (failed)
   * - slew and capacitance
     - 4 pins over (open)
     - none over; the pending row left from ``r8`` failed the check
   * - clock slew at TT
     - 57.2 ps
     - 113.8 ps on 29 pins of a crossbar leaf (failed, review table F18)
   * - levels
     - passed
     - failed: no lane run for ``harq_lane/r6``'s GDS, whose sign-off
       folder ``harq_lane/r7`` had taken
   * - IR drop
     - 1.80%
     - 1.74%, without the lanes' load (see levels)
   * - DRC, LVS, RTL proof, routing
     - passed
     - passed (0 judged deck markers on 300 of 1,496 windows)

Own checks on sign-off's SPEF, the lane's from its view extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - ``r8``
     - ``r9``
   * - flat timing, setup at SS
     - -59.3 ps, 39 endpoints
     - -20.8 ps, 9 endpoints, from late pool registers into lanes 1 and 2
   * - flat timing, hold at FF
     - +0.2 ps
     - -14.6 ps on the two scan hops above, +4.6 ps across the boundary
   * - clock tree at SS
     - 378.9 to 487.3 ps, 364 pins beyond 45.5 ps
     - 374.2 to 520.0 ps, worst 97.4 ps off the mean
   * - RC correlation
     - 393 endpoints beyond
     - 48 endpoints beyond (mean -0.8 ps, deviation 23.0 ps)
   * - layout figures, scan shift
     - passed
     - passed (78.3% utilization, 1.4% SLVT; 40 chains)

The clock slew and the two hold misses both follow from the ECO's route
of the whole block, clock nets included: the crossbar leaf came back on
93.7 um of M2 and M3 for a span of about 33 um. The ECO's script with the
clock nets left out of its wire removal was run on ``r9``'s routed
database (folder ``harq_top/r9ck``): its repair matched ``r9``'s (545 cells
added, 1,118 nets changed), and its route counted 112,678 markers after
the first pass and stopped::

    [ERROR DRT-0206] checkConnectivity error.

so the flow still routes the clock nets again.
