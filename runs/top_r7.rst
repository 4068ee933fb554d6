Top on the frozen RTL and lane r6: run harq_top/r7
==================================================

``harq_top/r7`` is the top of the frozen RTL on the lanes of
``harq_lane/r6``, built at 8 threads on the lane views of ``r6``'s routed
database before its ECO (``VIEW_STAGE=9_route``) and signed off with the
views of its final database. Against ``harq_top/r5`` it brings the crossbar's
descriptor register for each lane (review table F10), the tree step that
gives each lane clock pin a buffer and delays it to the top registers' mean
(F11), the ECO's SLVT step on the rerouted wires, and a core that follows
the larger lane (194.724 x 130.68 um, ``r4``: 193.86 x 129.6 um). The grid
still passed pdngen's channel repair with the 9.72 um lane channel, and the
bump array of the IR check was generated again from this run's grid.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Notes
   * - placement
     - 312 s and 168 s
     - +105.1 ps, ideal clock
     - 34,041 cells
   * - tree and hold repair
     - 98 s and 197 s
     - -39.8 ps
     - 6,563 and 186 hold buffers
   * - global route and repair
     - 1,471 s
     - -156.1 ps
     - 6 overflow after the first pass, 0 after repair; 426 hold buffers
   * - detailed route
     - 4,326 s
     - -258.5 ps, TNS -35.95 ns, extracted; hold -36.1 ps
     - 0 markers after pass 7; 47,488 cells
   * - ECO
     - 4,611 s and 10 s
     - -80.5 ps, TNS -2.46 ns, extracted; hold -2.9 ps
     - 5 markers left after pass 9; 48,963 cells, 5.0% SLVT

The tree
--------

The top's registers of the core clock sit at a mean of 636.4 ps at SS after
the tree, and the tree step put the lanes' registers at 629.8 to 640.9 ps
(lane pin plus the view's insertion of 193.4 ps). The failing paths are
not at the lane boundary but inside the top, between gated branches of the
tree builder. After detailed route, 294 endpoints fail from one channel's
``header_lane`` register into the crossbar's lane words::

    Startpoint: g_channel[3].u_input_stage/header_lane[0]$_DFF_P_
    Endpoint: u_crossbar/lane_word[100]$_DFF_P_
     ...delaybuf_16_clk/Y (BUFx12f_ASAP7_75t_L)      497.3
     ...clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_L)      671.5
     ...u_header_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R) 715.4
     ...header_lane[0]$_DFF_P_/CLK                   787.6
     ...
     u_crossbar/lane_word[100]$_DFF_P_/CLK           1398.7 - 909 = 489.7
     -258.5   slack (VIOLATED)

The launching register is clocked 298 ps after the capturing one. The tree
builder put eleven of its own delay buffers (``delaybuf_16_clk`` to
``delaybuf_26_clk``) ahead of the leaf that feeds the input stage's header
clock gate, and the crossbar's field clock gates hang on an early branch.
That is the coarse balance of gated against free branches that the tree
builder is known for, here at about 300 ps, and hold repair paid for it
with 6,563 buffers after the tree and 426 after global route. The data
path itself adds a weak buffer on a long wire at the end (``place4049``,
BUFx3, 47.8 fF, 482 ps of slew at the crossbar's input). The next run of the
top needs a tree of its own for the gated branches (insert_buffer on the
early leaves, or tap nets given to the builder), which the flow does not
have yet.

ECO
---

The ECO's lines::

    eco: 232 slew and capacitance violations before
    eco: SLVT round 1, 1678 cells on paths under 15.0 ps, worst slack -155.9 ps
    eco: SLVT round 4, 9 cells on paths under 15.0 ps, worst slack -126.9 ps
    eco: 1775 cells swapped to SLVT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 1337 hold buffers.
    eco: 1475 cells added, 0 removed, 3101 nets changed
    eco: 5 violations after detailed route
    eco: timing routed
    worst slack max -172.21
    worst slack min -2.86
    eco: SLVT round 1, 145 cells on paths under 5.0 ps, worst slack -99.5 ps
    eco: SLVT round 3, 15 cells on paths under 5.0 ps, worst slack -80.5 ps
    eco: 203 cells swapped to SLVT
    worst slack max -80.48

After the ECO one group fails, 81 endpoints from the same ``header_lane``
register into the crossbar's lane words (-80.5 ps); the next worst group
has +9.2 ps. SLVT cannot close a launch that is 298 ps late. The detailed
route ended with 5 markers, all M3 spacings at the north edge of the pool
SRAMs (y = 157.424 um), and 18 pins over the slew or capacitance limit were
left.

Sign-off
--------

``signoff run signoff/harq_top.toml -D run=r7 -D lane_run=r6`` ends::

    SIGNOFF FAIL harq_top (not signed off): 25 passed; failed: routing;
    open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS
     - -80.5 ps on 81 of 14,853 endpoints (TNS -2.46 ns), the F13 group
   * - hold at FF
     - -2.9 ps on one pool SRAM write data pin (``wd_in[16]``), both modes
   * - slew
     - 18 pins over 0.32 ns at SS (worst 0.366 ns at pool cell inputs)
   * - clock slew
     - 102.1 ps at TT on 13 pool request registers, against 60 ps
   * - routing
     - 5 M3 spacings at the north edge of the pool SRAMs
   * - IR drop
     - 1.84% on VDD and 1.31% on VSS, against 2.0%
   * - DRC and LVS
     - 0 judged deck markers (300 of the die's 1,496 windows, as sign-off
       draws them; 274,788 markers in 19 rules that stock blocks break
       too), 0 shorts, 0 opens
   * - RTL proof, levels
     - passed; the ``levels`` check reads the signed-off ``harq_lane/r6``
   * - size
     - 31,281 cells without buffers and ties (at most 51,000; 34,000 planned)

The row for routing was added to the open items after this run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layout figures
     - passed: 78.5% utilization, 5.0% SLVT
   * - scan shift
     - passed: 40 chains, 6,792 scan flops, each lane chain standing in as
       one flop
   * - clock tree
     - failed: register clock pins 483.3 to 737.2 ps at SS (mean 561.7 ps),
       750 beyond 45.5 ps of the mean; lane clock pins 385.5 to 439.8 ps
   * - RC correlation
     - failed: 168 of the 1,000 worst endpoints beyond 5% of the period,
       mean 15.2 ps, worst 145.1 ps at the crossbar's lane words
   * - flat timing
     - failed: setup -80.5 ps at SS on 105 endpoints; across the lane
       boundary setup -28.6 ps (lane registers 76 ps after the top's on
       average, up to 186 ps) and hold +57.8 ps at SS; hold -2.9 ps at FF
       on the pool SRAM pin, +5.5 ps across the boundary

The tree step balanced the lanes to the top registers' mean on placement
estimates (636.4 ps), but on sign-off's extraction that mean is 561.7 ps
while the lanes' registers stand at their pins (404.4 ps on average) plus
about 229 ps inside the lane, which is where the boundary's setup skew
comes from. Balancing on extracted wires, or after the route, is not done
yet.
