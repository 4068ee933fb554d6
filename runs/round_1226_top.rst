The top of the present RTL routed, and its clock nets repaired after the route
==============================================================================

``harq_top/base`` on ``harq_lane/base`` built from commit ``fecaca7`` had
reached global route on 12-25 (no overflow, setup -34.9 ps on one endpoint,
hold -31.7 ps left to the ECO). On 12-26 make resumed it at detailed route
(``FLOW_THREADS`` unset, the route stage's own 12 threads).

Detailed route
--------------

The route stage took 7,142 s and ended with no router violation. Extracted,
its timing was far from the global route's estimate::

    route: 0 violations after detailed route
    parasitics: build/harq_top/base/9_route.spef read, 827 drivers unannotated
    worst slack max -121.06
    worst slack min -127.34
    tns max -798.54

The worst setup paths ran from the descriptor SRAM's read data into the
crossbar's lane words (-121.1 ps, 3 endpoints) and from pool bank 0 into lane
3's pool read data (-98.0 ps, 16 endpoints). On the first, a placement buffer
(``place5157``, BUFx3) drove 61.8 fF, 315 um of wire of which 139 um on M2
and M3, with 833 ps of slew at the register. The ECO's slew repair takes such
nets. The hold miss was the clock's: the pool's ``command_wdata[0][20]`` took
its clock at 506.8 ps at FF, 237 ps after its launch register, because
``clknet_5_24_0_clk_regs`` (14 sinks, 255 um, 196 um of it on M5) gave
434.5 ps of slew and 144.5 ps of wire delay at ``clkbuf_leaf_185_clk_regs``.

Clock nets as routed
--------------------

A probe on the route stage's extraction listed every clock net's slowest
sink. 42 clock nets were over 50 ps at SS and 29 over 60 ps, where the tree
step had counted at most 44.4 ps on estimated wires:

.. list-table::
   :header-rows: 1

   * - Clock net
     - Sinks
     - Slowest sink at SS (ps)
   * - ``clknet_5_24_0_clk_regs``
     - 14
     - 454.7
   * - ``net8683`` (feed of the leaf buffer ahead of the crossbar's field gate 1)
     - 2
     - 348.1
   * - ``clknet_1_1_0_clk``
     - 5
     - 235.4
   * - ``clknet_u_lane1_tap``
     - 1
     - 173.3
   * - crossbar field gate subtrees (``g_fields[1]``, ``g_fields[3]``)
     - 4 to 14
     - 60.8 to 159.5

The thin layers are the cause. A level net of the register tree spans 50 um
with 14 sinks, and its branches to each sink come to some 250 um on M4 and
M5. The feeds of the field gates and of the lane pins are long single wires
across the middle of the die, and routed again by the repair below,
``net8683`` still took 248 um for an 84 um span, 54 um of it on M2 and M3.

Clock repair
------------

A new stage (``9_clock``, ``flow/stages/clock_repair.tcl``) now runs between
the route and the ECO. Every clock net whose slowest sink is over 50 ps at
SS on the route's extraction gets a BUFx12f for each group of its slow sinks
within 20 um of each other. The buffer goes to the group's centre, or halfway
to it where the centre is more than 40 um from the driver. Only the new cells
are legalised, and the changed nets and their neighbours' small nets are
routed again. The ECO's own legalisation and route, now shared by both
stages, are unchanged.

On ``harq_top/base`` the stage added 62 buffers and routed 424 nets again in
3,818 s (the detailed route's stubborn tiles took most of it), with no router
violation:

.. list-table::
   :header-rows: 1

   * - Figure, route stage's extraction
     - Route
     - Clock repair
   * - Clock nets over 50 ps at SS
     - 42
     - 10
   * - Slowest clock sink at SS
     - 454.7 ps
     - 389.4 ps (``net8683``)
   * - Setup (SS)
     - -121.06 ps
     - -70.01 ps
   * - Hold (worst of SS and FF)
     - -127.34 ps
     - -91.59 ps

The stage has one round. The clock nets left over 60 ps at SS are the long
feeds, where one buffer halfway leaves two long halves: ``net8683``
(389.4 ps), ``clknet_u_lane1_tap`` (190.6 ps), ``clknet_3_0_0`` of field gate
1 (96.5 ps), one of the stage's own gather nets (69.6 ps), and the ``clk``
and ``ldpc_clk`` port nets, whose slew the constraints give at the port
(107.8 ps and 66.1 ps, not changed by the stage).

The ECO of the first two attempts
---------------------------------

The ECO started from the clock repair's database. Its repair took setup
from -70.01 ps to +16.4 ps before its SLVT swaps and added 1,932 hold
buffers for 601 hold endpoints, 2,124 cells in all and 10,193 nets to
route again. Twice the session stopped before its detailed route with
``invalid command name "NULL"``. The clock repair's session had left
fillers ``eco_fill_1`` to ``eco_fill_291`` in the database, and the ECO's
session, counting its new small fillers from 1 again, got no instance from
``dbInst_create`` for the first of them. The first stop was taken for a net
that ``findNet`` did not find by its name (commit ``97ef2de``), which was
wrong. A new small filler now takes the next free name (commit
``0aba5ea``), and the ECO was run a third time.

The third ECO
-------------

It ran from 05:07 to 06:34 (5,187 s) by the commands of make's rule, with
the flow of ``0aba5ea``. The clock repair's database had been built with
that of ``834918c``, and make would have built it again because its stamp
counts ``eco_route.tcl``. The repair was that of the stopped attempts, and
its route of 10,193 nets ended with no router violation (44,383 cells,
6,254.7 um2, 6.2% SLVT).
On its own extraction, before and after its last SLVT swaps::

    eco: timing routed
    worst slack max -228.28
    worst slack min -4.42
    tns max -3432.48
    eco: 15 slew and capacitance violations routed
    slvt: 326 cells swapped to SLVT
    eco: timing after
    worst slack max 6.62
    worst slack min -4.42
    tns max 0.00
    eco: 15 slew and capacitance violations after

The step from -228.28 ps to +6.62 ps through 326 SLVT swaps was not read
path by path. The final stage then took 11 nets over the slew or
capacitance limit and 2 hold endpoints at the pool's bank 3 SRAM write data
(2 delay cells each) and routed them again with no violation (3,542 s,
44,398 cells, 6,256.3 um2), and the GDS was streamed (311 s).

Timing sign-off, partial
------------------------

There was no time left in the session for a whole sign-off run.
``signoff run signoff/harq_top.toml -D run=base -D lane_run=base -j 12
--only parasitics,slack,clocks,electrical`` (443 s) ended::

    SIGNOFF FAIL harq_top (not signed off): 1 passed; failed: slack, electrical; open: clocks

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0's top
     - This run
   * - Clock slew at TT (at most 60 ps)
     - 128.69 ps, 62 pins over
     - 33.9 ps, 0 of 6,942 pins over
   * - Port skew of ``clk`` (at most 45.45 ps)
     - within 36.8 ps
     - 84.3 ps at SS, 68.4 at TT, 59.0 at FF (``u_crossbar/lane_word[64]``, 5 of 605 port registers over)
   * - Setup at SS
     - +28.9 ps
     - -33.0 ps on 15 of 15,189 endpoints (``u_gather/order_read[1][0]`` to a gather FIFO entry of channel 1)
   * - Hold, worst corner
     - +0.1 ps at FF
     - +1.4 ps
   * - Data slew (at most 320 ps)
     - none over
     - 2 pins over, 406.8 ps at SS (``u_crossbar/lane_word[124]`` and ``[252]``)

The clock repair closed the clock slew item of release 1.0. The crossbar's
port registers now take their clock up to 84 ps after the mean of the port
registers, and the setup misses, the two slews and the port skew are left
for the next round. The pending row of the top's clocks names the port
skew. DRC, LVS, IR drop, power, the proofs and the benches were not run on
this layout, and neither were the project's own checks.

``harq_top_base_1226_final.png`` is the routed top of this run (final
database): the four lanes in the corners, and the spine between them with
the crossbar, gather and pool logic and its wires, the spine SRAMs in the
middle.
