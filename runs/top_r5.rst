Top on annotated lane views, M9 mesh and ECO: run harq_top/r5
=============================================================

``harq_top/r5`` is the top of the current RTL on the lanes of
``harq_lane/r4``. Against ``harq_top/r4`` it changes three things: the lane
views carry the lane's extracted wires (review table F9), the M9 grid is a
mesh of 1.8 um straps, and the run goes through the ECO stage.

Lane views
----------

The views of ``harq_lane/r3`` had been written after ``extract_parasitics``,
which in this OpenROAD leaves the timer unannotated, so they carried no
wire delay at all: clock tree path attributes of 91.6 to 130.5 ps at SS and
arcs without wire. The views of ``harq_lane/r4`` go through SPEF and give
160.7 to 215.7 ps, close to the lane's own run (registers 204.9 to 248.2 ps
with the port's driver). The top's tree in ``r5`` was built on the views of
the routed lane before its ECO (``VIEW_STAGE=9_route``), whose attributes
are the same to 0.4 ps. The sign-off run reads the views of the lane's final
database.

The real arcs cost the top setup on its paths into the lanes, which the
views of ``r3`` had hidden. After hold repair the worst path went from
+19.3 ps (``r4``) to -33.5 ps (a pool request register into
``u_lane0/pool_rd_ready``), and after global route from -9.0 to -107.8 ps,
with the descriptor SRAM's read data into the crossbar's header clock gate
(-90.2 ps) and the crossbar's skid valid into its lane word registers
(-88.1 ps, 67 endpoints) next.

Floorplan and grid
------------------

The lane of ``r4`` is 193.86 x 129.6 um (``r3``: 195.912 x 131.22 um). With
the lane channel at 10.0 um, pdngen stopped on a strip of M2 rails above a
pool SRAM that no M5 strap reached::

    [WARNING PDN-0178] Remaining channel (211.4640, 199.7910) - (217.4040, 200.8890) on M2 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

9.9 um failed the same way and 9.72 um passed, so the channel is 9.72 um
and the core 427.464 x 329.4 um. M9 is now 1.8 um straps with VDD and VSS
alternating every 3.0 um; the bump generator places 864 VDD and 828 VSS feed
points on every strap of a pad's own rail under each of the 80 pads.

Clock tree
----------

On placement estimates at FF, the top's registers of the core clock arrive
between 292.8 and 424.5 ps (the crossbar from 292.8, the pool up to 424.5)
and the lanes' clock pins at 243 to 278 ps, about 138 ps ahead of the lane
registers. The spread inside the top is the tree builder's, and hold repair
spent 3,871 buffers after the tree and 475 after global route on it; some
of them sit on setup-critical crossbar paths. The tree is not yet designed
by hand.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Notes
   * - placement
     - 273 s and 63 s
     - +104.9 ps, ideal clock
     - 33,342 cells
   * - tree and hold repair
     - 41 s and 190 s
     - -33.5 ps
     - 3,875 hold buffers
   * - global route and repair
     - 1,493 s
     - -107.8 ps
     - 4 overflow after 10 passes, 0 after repair; 475 hold buffers
   * - detailed route
     - 4,549 s
     - -113.4 ps, TNS -5.59 ns, extracted
     - 0 markers after pass 5; hold -19.0 ps
   * - ECO
     - 4,090 s
     - +9.5 ps, extracted; hold -5.4 ps
     - 0 markers after pass 6; 45,767 cells, 4.2% SLVT

The ECO's repair, in the tool's own lines::

    eco: 97 slew and capacitance violations before
    [INFO RSZ-0034] Found 167 slew violations.
    [INFO RSZ-0038] Inserted 43 buffers in 123 nets.
    eco: SLVT round 1, 1530 cells on paths under 15.0 ps, worst slack -35.1 ps
    eco: SLVT round 2, 12 cells on paths under 15.0 ps, worst slack 4.4 ps
    eco: SLVT round 3, 6 cells on paths under 15.0 ps, worst slack 8.5 ps
    eco: SLVT round 4, 4 cells on paths under 15.0 ps, worst slack 8.7 ps
    eco: SLVT round 5, 2 cells on paths under 15.0 ps, worst slack 17.6 ps
    eco: 1554 cells swapped to SLVT
    [INFO RSZ-0032] Inserted 642 hold buffers.
    eco: 685 cells added, 0 removed, 1558 nets changed

The block was then routed again on its guides in 63 minutes, with markers
after each pass of 12,366, 2,382, 1,738, 105, 1, 1 and 0.

Sign-off
--------

``signoff run signoff/harq_top.toml -D run=r5 -D lane_run=r4`` on this
layout, with the views of the lane's final database, ends OPEN:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r4``
     - ``r5``
   * - Setup at SS, extracted
     - -10.6 ps, 4 endpoints
     - +9.4 ps (a lane's ``desc_wb_valid`` into the descriptor table)
   * - Hold at FF
     - -5.4 ps, 100 endpoints
     - -5.4 ps, 1 endpoint (a pool SRAM's ``wd_in[36]``)
   * - Slew over 0.32 ns
     - 159 pins at SS
     - 13 pins at SS, 1 at TT and FF (worst 0.45 ns, in the pool)
   * - Clock slew over 60 ps at TT
     - 3 pins, 82 ps
     - 3 pins, 90.4 ps (pool command registers)
   * - DRC
     - 42 markers of M9.W.5
     - 0
   * - Clock latency at SS, mean
     - 421 ps
     - 575 ps, skew 112 ps
   * - IR drop
     - 1.81% (VDD), 1.78% (VSS)
     - 1.78% (VDD), 1.45% (VSS), against 2.0%
   * - Power, workload run, TT
     - 405.9 mW
     - 405.6 mW, 385.5 mW of it in the SRAMs and lanes
   * - Cells
     - 41,791
     - 45,778, 4.2% SLVT

Placement, grid, routing, LVS, equivalence, the RTL proof, gate simulation,
crossings, power, IR drop, DRC, coverage and mutants pass. Its ``levels``
check stays open while the lane's run is open.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - every chain shifts its pattern after exactly its length; 7 core
       chains of 886 to 888 flops, over the 600-flop target, and the
       ``ldpc_clk`` chain of 364; each lane chain stands in as one flop
   * - Layout figures
     - 45,767 cells, 4.2% SLVT, utilization 78.2% at final; passed
   * - Clock tree (SS and FF, sign-off's SPEF)
     - registers 540.3 to 652.0 ps at SS (mean 575.4), lane clock pins
       342.6 to 394.9 ps; 10 register pins beyond 45.5 ps from the mean at
       SS and 4 at FF (73 in ``r4``); failed
   * - RC correlation, 1,000 worst endpoints
     - placement estimate minus OpenRCX: mean -2.7 ps, deviation 25.5 ps,
       121 endpoints beyond 5% of the period, the worst at the crossbar's
       lane registers, where the estimate is 77 to 83 ps pessimistic;
       failed
   * - Flat timing with ``harq_lane/r4`` (sign-off's netlists and SPEF)
     - setup -61.1 ps at SS on 23 endpoints; hold -62.7 ps at SS on 241
       endpoints and -47.2 ps at FF on 442, all across the lane boundary;
       failed. On the paths from lane to top registers the capturing top
       register is up to 238 ps later than the launching lane register at
       SS (mean 85 ps). The top's own run, timed against the lane's views,
       sees one endpoint at -5.4 ps, so the views still differ from the
       lanes as placed at the top by tens of picoseconds. Not traced yet.
