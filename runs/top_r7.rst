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
     - @TOP_ECO_TIME@
     - @TOP_ECO_SLACK@
     - @TOP_ECO_NOTES@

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

@TOP_ECO_TEXT@

Sign-off
--------

@TOP_SIGNOFF@
