Flat timing across the lane edge: harq_top/r5 with harq_lane/r4
===============================================================

Flat timing reads both routed netlists and sign-off's SPEF of each level, at
SS and FF, one corner a session. On ``harq_top/r5`` with ``harq_lane/r4`` it
first read hold -62.7 ps at SS on 241 endpoints and -47.2 ps at FF on 442,
all across the lane edge, where the top's own sign-off run against the lane
views saw one endpoint at -5.4 ps. This record traces the gap.

Cause in the check
------------------

The check read the lane's SPEF once for each instance (``read_spef -path``)
and the top's SPEF after it. A net that crosses a lane's edge then has two
parasitic networks, the top's from its driver to the lane pin and the lane's
from its port to the port buffer, and sta keeps the one that it finds for
the driver. The other half is lost. On the clock net of ``u_lane0`` the
top's leaf wire carries 39 fF and 60 ps of delay, and in the check the lane's
port buffer saw the leaf buffer's output directly::

    53.57   97.63   75.49  261.48 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_L)
           211.39   60.08  321.56 ^ u_lane0/clk (harq_lane)             view
            80.77    0.00  260.65 ^ u_lane0/clkbuf_0_clk/A              flat, split

So every lane register stood about 60 ps too early, and the lane's first
buffer also missed the 211 ps slew at its input, another 80 ps. The check
now joins the two files first (``scripts/stitch_spef.py``): each top net
that reaches a lane pin takes in the lane's port net behind it, joined at one
node a pin, and the lane's nets are renamed into each instance. 1,823 top
nets are joined to 1,904 lane port nets, and the annotation report has no
partly annotated driver left. The same path then reads::

    53.04   95.33   75.44  261.43 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_L)
    13.12   27.63  109.94  371.37 ^ u_lane0/clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
                           520.98 ^ u_lane0/u_writeback/head_q[15]$_DFFE_PP_/CLK

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - SPEF read apart
     - SPEF joined
   * - SS
     - setup
     - -61.1 ps, 23 endpoints
     - -24.8 ps, 7 endpoints
   * - SS
     - hold
     - -62.7 ps, 241 endpoints
     - +13.0 ps
   * - FF
     - setup
     - met
     - +187.4 ps
   * - FF
     - hold
     - -47.2 ps, 442 endpoints
     - -5.4 ps, 1 endpoint (the pool SRAM pin that sign-off also reports)

Across the edge the lane registers still stand 85 ps ahead of the top's at
SS on average (skew -126.3 to -9.4 ps on setup paths), and the worst setup
paths run from the pool's request registers into the lanes' pool read
stages (-24.8 ps). At FF the order turns: the lane registers stand up to
116 ps behind the top's, and the worst hold path across the edge has 2.0 ps.

Causes in the design
--------------------

The views and the lanes as routed still differ in two ways.

- A lane view's output arc holds only the longest path from the clock to
  the output. The descriptor write-back outputs came from a select on the
  sender's registered ready, which fans out to 71 bits, so the arc was
  449 ps where the shortest path, from the data register, is 326 ps. The
  top's hold check against the view was 120 ps optimistic there. Every
  lane output now comes from a register of its own (sender change of the
  next lane run), which leaves the arc's spread to the insertion delay and
  the derates.
- The top's tree builder left each lane clock pin on a long leaf wire, with
  76 to 240 ps of slew on placement estimates, while the view's insertion
  delay holds for a sharp edge. It also reached the lane registers 54 to
  90 ps ahead of the top's registers after the tree. The top's tree step
  now gives each lane pin a buffer of its own beside it and adds delay
  buffers ahead of it until the pin's arrival plus the view's mean
  insertion delay (188.2 ps at SS) meets the top registers' mean arrival.
  Tried on this run's tree, the lanes came within 13 ps of the top's
  registers (590.6 to 648.2 ps before, 633.0 to 648.2 ps after, against
  645.9 ps).

The swing between corners comes from the two branches' make-up: the top's
register branch is a chain of 15 delay buffers, which scales with the
corner, while the lanes' branch carries 60 ps of wire that does not. It is
not removed by the tree step, which balances at SS.

Not checked here: the view's hold arcs at the lane inputs were not compared
path by path with flat timing, and the flat check is not yet run on a top
built with the new tree step.
