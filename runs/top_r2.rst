Top with the pool read ports, through the clock tree
====================================================

``harq_top/r2`` is the top of the RTL with the pool read ports, placed
against a view of the placed ``harq_lane/r2`` and taken through the tree and
hold repair against a view of that lane after its own hold repair (stage
``7_hold``, propagated clocks, estimated wires). The lane's abstract is the
same file from either stage, so the floorplan did not change.

Placement met its margin: 105.1 ps at SS with ideal clocks, 33,531 cells
after detailed placement. The die is 433.0 x 321.8 um.

The clock tree
--------------

The lane's view gives a clock tree path of 164.5 ps at SS from its clock pin
to its registers. The tree builder balanced the top's registers against the
lanes' registers by putting 16 BUFx12f delay buffers ahead of the register
tree. Arrivals at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arrival (ps)
   * - top registers, 1st to 99th percentile
     - 151 to 673, median 611
   * - the four lane clock pins
     - 376 to 387
   * - the six top SRAMs (own BUFx12f beside a leaf)
     - 603 to 622
   * - gather FIFO entry clock gates
     - about 429

The registers below 160 ps are the ``ldpc_clk`` domain. The lane pins stand
about 225 ps ahead of the top registers, as finding R9 asks.

After the tree the worst setup slack was -305 ps. Two causes stand out, and
neither was fixed in this run:

* ``scan_in[39]`` into the ``ldpc_clk`` chain is timed against ``clk``
  through the bound on the crossing: its input delay counts from the mean
  ``clk`` arrival (593 ps) and the bound then ignores the capture clock's
  latency, -281 ps. The constraint for that port must name ``ldpc_clk``.
* The gather FIFOs' entry clock gates sit 180 ps ahead of the registers that
  drive their enables, so the clock gating checks fail by up to 110 ps. A
  stronger gate cell would need a shorter tree below each gate.

Hold repair added 7,019 buffers in functional mode (3,368 endpoints, worst
-113 ps before repair) and 15 in shift mode, which took the top to 42,235
cells. A later count on this tree, with the corrected scan port
constraints, found no failing hold path between a lane and a top register.
Of the endpoints that failed before repair, 743 at SS and 1,276 at FF were
scan inputs of the top's own flops (shift paths between units and between
gather FIFO entries), and 458 at SS were data inputs, mostly ``in_llr``
bits into the input stages' payload registers, whose input delay counts
from the mean register arrival while those registers are clocked late.

Global route overflowed and was still in its extra iterations after 30
minutes, so the top was not routed in this pass. The scan enable reaches
6,620 pins unbuffered (review table F6).
