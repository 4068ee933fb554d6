Lane on the frozen RTL, last SLVT step after the ECO route: run harq_lane/r6
===========================================================================

``harq_lane/r6`` is the lane of the frozen RTL: the sender that drives every
port from a register, and synthesis that keeps every register's name
(``-nordff``, review table F10 and F11). Run ``r5`` had the same inputs up
to the ECO stage, but its database was lost with the machine it ran on, so
``r6`` was built again from the checkout at 8 threads. It came out the
same to the picosecond at every stage up to the ECO route (placement
+7.7 ps, tree -22.0 ps, global route -56.7 ps, detailed route -68.46 ps),
which also shows that a run repeats at a fixed thread count.

The one change in the flow is at the end of the ECO stage. Routing the block
again after the repair had moved the worst path from +15.1 ps to -17.85 ps
in ``r5``, and to -22.8 ps in ``r4``. The stage now reads the extraction of
the rerouted block and gives the cells on paths under +5 ps their SLVT twin,
which has the same footprint and pins, so that no wire changes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Notes
   * - synthesis
     - 119 s
     - not timed
     - 73,395 cells after scan
   * - global and detailed placement
     - 664 s and 245 s
     - +7.7 ps, ideal clock
     - 75,380 cells, 7.2% SLVT
   * - tree and hold repair
     - 56 s and 166 s
     - -22.0 ps
     - 911 and 17 hold buffers
   * - global route and repair
     - 188 s
     - -56.7 ps
     - 0 overflow; 94 hold buffers
   * - detailed route
     - 2,364 s
     - -68.46 ps, extracted
     - 0 markers after pass 4
   * - ECO and its SLVT stage
     - 3,019 s and 12 s
     - +11.69 ps, TNS 0, extracted
     - 0 markers after pass 5, 12.0% SLVT
   * - GDS
     - 95 s
     -
     -

The ECO stage's own lines, first the repair on the routed wires and then
the step after the new route::

    eco: 173 slew and capacitance violations before
    eco: SLVT round 1, 2143 cells on paths under 15.0 ps, worst slack -38.4 ps
    eco: SLVT round 6, 54 cells on paths under 15.0 ps, worst slack 11.9 ps
    eco: SLVT round 10, 3 cells on paths under 15.0 ps, worst slack 15.1 ps
    eco: 3861 cells swapped to SLVT
    [INFO RSZ-0032] Inserted 227 hold buffers.
    eco: 240 cells added, 0 removed, 477 nets changed
    eco: 0 violations after detailed route
    eco: timing routed
    worst slack max -17.85
    worst slack min 8.93
    eco: SLVT round 1, 22 cells on paths under 5.0 ps, worst slack 11.7 ps
    eco: timing after
    worst slack max 11.69
    worst slack min 8.93

Twenty-two cells were enough, all in the decoders' view loop, where the
route had moved the paths. The worst path after the ECO runs from a
decoder's ``lag`` register into its ``view`` register (+11.69 ps).

Wires rewritten by extraction
-----------------------------

The first whole sign-off run on ``r6`` passed setup, hold and the RTL
proof, but its routing check counted 34,698 markers (6,623 corner
spacings on M3, 2,401 on M4, 1,124 on M2) and the deck 21,740 ``V1.M2.EN.2``
enclosures, 1,811 ``M3.S.6`` and 404 ``M2.S.6`` corner spacings, where the
ECO's router had ended with none. The router's own check on the databases
tells where they came from::

    drt::check_drc on 9_route.odb   MARKERS 0
    drt::check_drc on final.odb     MARKERS 4815

The route stage writes its database before it extracts the wires, and the
new step of the ECO stage had moved the extraction ahead of ``write_db``.
OpenRCX rewrites the wires that it extracts (the DEF shows them as paths
that climb a layer and come straight back, ``VIA23 VIA12`` at one point,
and ends of 3 nm with no extension), so a database written after it no
longer holds the router's wires. The ECO stage now writes its routed
database first, lists the SLVT swaps that the extraction calls for, and a
stage of its own (``eco_slvt.tcl``) makes those swaps on the saved database
with ``swapMaster``. The ECO was run again on that flow (3,019 s, with the memory shared with
the top's route) and gave the same figures to the picosecond, and its
database reads 0 markers in the router's check.

GDS
---

The database written after extraction also broke the GDS stream's own
checks. Its DEF held 270,751 ``VIA12`` where the stream had counted
228,371, because the stacked vias were written one after the other at one
point (``( * 11727 ) VIA23 VIA12``) and the count had taken only the
first. With that counted, sign-off's LVS found 7 wires of the database
missing from the GDS, all on M2, each where KLayout had warned::

    Warning: Joining path (or parts of it) because of short-edged begin or
    end segments (layer M2 (20/0), first point 681444,8820)

That DEF wire runs (170.361, 2.205) to (170.430, 2.205) and then 3 nm to
(170.433, 2.205) with an extension of 0. KLayout joins the short end into
the path and gives the whole end that extension, so the 9 nm extension of
the longer segment past 170.430 is lost (sign-off: missing on M2 at
170.436 2.205 um). The stream now puts a square of the wire's width on the
vertex before each such short end, and it found exactly the 7 ends that
KLayout had warned about. Both forms are legal DEF, so the stream keeps
both changes, although the DEF of the saved routed database has neither
(``stream: 0 short path ends given their wire's extension back``).

Sign-off
--------

``signoff run signoff/harq_lane.toml -D run=r6`` on the second ECO ends::

    SIGNOFF PASS harq_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS
     - +11.7 ps, a decoder's ``lag`` into its ``view``
   * - hold
     - +8.5 ps (worst over the corners)
   * - slew and capacitance
     - 0 pins over at any corner (worst slew 0.289 ns against 0.32)
   * - IR drop
     - 0.78% on VDD and 0.78% on VSS, against 1.0%
   * - DRC
     - 0 markers in the judged rules; the deck ran on 56 of the die's 280
       windows, as sign-off draws them, and 22,147 markers lie in 15 rules
       that stock blocks break too
   * - LVS
     - 0 shorts, 0 of 78,900 nets open (metal traced to the cells' pins;
       the kit has no LVS deck)
   * - RTL proof
     - passed: the register names that ``-nordff`` and the packed offsets
       keep now match (``r4``: 1,509 registers unmatched)

The run before it, on the same database, failed only because the open row
of the RTL proof had nothing left under it. The figures are in
``signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layout figures
     - passed: 12.0% SLVT, 61.0% utilization at the end, 55.8% at the start
   * - scan shift
     - passed: 8 chains, 6,748 scan flops, each shifts after exactly its length
   * - clock tree
     - passed: register clock pins 216.9 to 245.0 ps at SS (mean 229.2 ps),
       SRAM clock pins 232.3 to 244.3 ps, on sign-off's SPEF
   * - RC correlation
     - failed: 18 of the 1,000 worst endpoints beyond 5% of the period; mean
       11.9 ps, deviation 13.2 ps, worst 54.5 ps at the write-back's
       ``out_data`` registers, where the placement estimate reads 54 ps more
       slack than the routed wires (``r4``: 24 endpoints, mean 13.8 ps)
