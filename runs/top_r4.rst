Top routed: runs harq_top/r3 and r4
===================================

``harq_top/r4`` is the first top through detailed routing and GDS. It is
built with the gather FIFO's new gate enables (review table F7), a spine of
70.2 um instead of 58.3 um, the scan chain 39 constraints against
``ldpc_clk``, and the views of the routed lane ``harq_lane/r3``. Its GDS
takes the lane's GDS for each of the four instances.

Spine and global route
----------------------

Three passes of global route on the hold database of ``harq_top/r2`` (spine
58.3 um, corridor 14.4 um under the spine SRAMs) left 30,572 overflow.
Counted by place, 14,176 of it lay in cells of no capacity over the lanes
next to the spine, where only M7 is free: the router had pushed lane port
nets (``lane_in_llr``, ``lane_out_llr``, ``lane_in_ready``) over the lanes
because the spine was full over the SRAM block (x 160 to 280 um), as
finding R10 of the review warned. With the spine at 70.2 um and the corridor
at 26.2 um, the same three passes on ``harq_top/r3`` left 711, all in the
spine beside the SRAM block, and 50 passes left 26 on one column at x 238 um,
where the stage stopped. ``harq_top/r4`` (same floorplan, new RTL and lane
views) still had 1,921 after 20 passes of two to three minutes each, again
on horizontal layers beside the SRAM block and the east lanes' input pins.
With M4 and M6 keeping 15% and 10% of their tracks free instead of 25%, 10
passes left 2, and the repair's incremental routes none. The stage took 411 s.

Timing through the flow
-----------------------

Setup at SS with estimated wires, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - harq_top/r3 (ps)
     - harq_top/r4 (ps)
   * - placement
     - +105.1
     - +105.3
   * - after the tree
     - -122.4
     - +27.5
   * - after hold repair
     - -122.7
     - +19.3
   * - after global route and repair
     - (stopped)
     - -9.0

The gather FIFO's clock gating checks, -110 ps in ``harq_top/r2`` and the
worst paths of ``r3``, no longer appear. Hold repair added 5,299 buffers in
functional mode and 13 in shift mode, and 545 buffers went onto the scan
enable nets; the top ended at 41,780 cells.

Detailed route
--------------

Markers after each pass, 8 threads::

    pass   markers   time
    0       16,388   17.1 min
    1        2,972   20.1 min
    2        2,109   11.6 min
    3           75    6.2 min
    4           10    4.5 min
    5            7    0.5 min
    6            7    0.4 min
    7            0    3.1 min

The route ended clean after 64 minutes with 548,562 um of wire and 487,824
vias, and the GDS streamed in 102 s.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - every chain shifts its pattern after exactly its length; the 7 core
       chains hold 884 to 888 flops, over the 600-flop target, and the
       ``ldpc_clk`` chain 364
   * - Layout figures
     - 78.1% utilization of the core outside the lanes at final, SLVT 0.9%
   * - RC correlation, 1,000 worst endpoints
     - placement estimate minus OpenRCX: mean 9.6 ps, deviation 20.5 ps,
       39 endpoints beyond 5% of the period (worst 82.4 ps, a crossbar
       credit counter); failed
   * - Clock tree (SS and FF, sign-off's SPEF)
     - failed: registers 398 to 486 ps at SS (mean 421 ps), 73 of them more
       than 45.5 ps from the mean; lane clock pins 315 to 344 ps
   * - Flat timing, both netlists with sign-off's SPEF of each level
     - failed: setup -92.7 ps at SS inside the lane (unpacker), -33.3 ps on
       paths across the lane boundary; hold -22.7 ps at FF on 123 endpoints,
       all across the boundary; boundary clock skew up to 149 ps at SS

The lane pins stand 94 ps ahead of the top's registers, which is what the
lane view's clock tree path attributes asked for, while the lane's
registers need 233 ps (review table F9). The top's own run times the lane
through its view and sees neither the boundary setup nor the boundary hold
misses; flat timing does.

Sign-off
--------

``signoff run signoff/harq_top.toml -D run=r4 -D lane_run=r3`` on this
layout passed routing (0 shorts, 0 opens), LVS (0 shorts, 0 opens of 42,733
nets), equivalence with the synthesized netlist, the RTL proof, gate
simulation, crossings, grid, macros, corners, power and IR drop, and the
bench, coverage and mutant checks. The verdict was FAIL only because rows
of ``signoff/pending`` that waited for a routed top no longer had a failure
under them; they are removed. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, extracted
     - -10.6 ps on 4 endpoints (gather FIFO ``write_ready`` to the
       crossbar's credit counters)
   * - Hold at FF
     - -5.4 ps on 100 endpoints, scan shift paths between gather FIFO
       entries, in both modes
   * - Slew over 0.32 ns
     - 159 pins at SS, worst 0.69 ns in the descriptor table
   * - Clock slew
     - 82 ps at TT on 3 pool command registers, against 60 ps
   * - DRC
     - 42 markers of M9.W.5: the M9 straps are 7.0 um wide and the deck
       allows 2.0 um
   * - IR drop
     - 1.81% (VDD), 1.78% (VSS), against 2.0%
   * - Power, workload run, TT
     - 405.9 mW
   * - Unread inputs
     - the 52 tag bits that the interface leaves unused, listed since
   * - Levels
     - open, because the lane's own run is open
