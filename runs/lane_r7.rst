Lane on fitted wire estimates: run harq_lane/r7
===============================================

``harq_lane/r7`` is the lane of commit ``5f6131c``: the RTL of ``r6``
(``LANE_LLRS`` removed, the netlist identical), the pre-route wire RC fitted
to OpenRCX, SLVT swaps at placement and global route, and the constraints
read again after each SPEF. It ran at 6 threads beside ``harq_top/r9``,
from synthesis to GDS. The beat counter's reset (commit ``29a3930``) came
after its synthesis.

Estimates
---------

``harq_lane/r6`` was placed on the kit's wire RC, whose estimate falls
short of OpenRCX by 8% in C and 18% in R (medians over the nets of 20 um
and more; with the fit, 1% and 4%). Its correlation check had
18 of the 1,000 worst endpoints beyond 45.45 ps; with the fit, the same
database has none (mean 0.9 ps, deviation 13.9 ps). On ``r6`` placement
left +7.7 ps, and repair_timing had stopped with the decoder loop's worst
path in LVT and 7.2% SLVT; the ECO then swapped 3,861 cells. The stage now
gives every LVT cell on a path under the margin its SLVT twin::

    slvt: round 1, 3626 cells on paths under 85.0 ps, worst slack 25.3 ps
    ...
    slvt: 7209 cells swapped to SLVT
    worst slack max 84.08

A first version of that step left the estimated wires of the swapped
cells' nets out of the timer until the next estimate, read +85.2 ps inside
its rounds and +39.1 ps after it. It now estimates the wires again after
each round; the run was restarted from placement with that.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - ``r6`` (kit RC)
     - ``r7`` (fitted RC)
   * - placement
     - 672 s
     - +7.7 ps, 7.2% SLVT
     - +84.1 ps, 17.0% SLVT
   * - tree and hold repair
     - 72 s and 277 s
     - -22.0 ps
     - +30.9 ps (+50.3 ps before hold repair), 1,069 hold buffers
   * - global route and repair
     - 320 s
     - -56.7 ps
     - +19.0 ps, 178 hold buffers, 0 overflow
   * - detailed route, extracted
     - 4,352 s
     - -68.46 ps
     - +1.77 ps, hold -3.94 ps, 0 markers
   * - ECO
     - 3,892 s
     - 3,861 SLVT swaps, +11.7 ps
     - 68 SLVT swaps, 170 hold buffers, 10 more swaps after the route,
       +13.78 ps, hold +5.97 ps, 0 markers, 0 slews
   * - final
     - 79,838 cells, 16.5% SLVT
     - 78,908 cells, 12.0% SLVT
     -

The ECO had a few picoseconds to recover instead of 80. Its full route
still moved the worst path by 24 ps (from +15.4 ps after the repair to
-8.9 ps), which the last swaps of ten cells made up.

Sign-off
--------

``signoff run signoff/harq_lane.toml -D run=r7 --record`` passes every
timing, electrical, power, layout and simulation check and fails the RTL
proof, on two registers:
``u_combiner.beat_q[0]`` and ``[1]``, whose next state differs from the
RTL. They are the beat counter that commit ``29a3930`` gave a reset after
this run was synthesized, so the netlist is the one of the RTL before it,
and every other register of the 6,789 matches. ``r7`` is therefore not a
signed-off lane of the current RTL; the next lane run takes the reset.
