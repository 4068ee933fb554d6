Lane clock tree and global route
================================

``harq_lane/r1`` took the placed lane of ``harq_lane/rework`` (the RTL before
the pool read port) through the new tree, hold and global-route stages with 8
threads. It decided how the SRAMs join the tree, how the constraints are read
after it, and where setup repair runs.

SRAM clock pins
---------------

The tree builder puts macros on a tree of their own, so the stage takes the
eight bank clock pins off before the tree and joins them afterwards. Each
SRAM clock pin is 25 fF. Three ways were timed at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - SRAM clock joined
     - Arrival at the SRAMs (ps)
     - Arrival at the flops (ps)
   * - on the nearest register leaf net
     - 305 to 322
     - 255 to 287
   * - BUFx4 of its own, fed from the net above that leaf
     - 305 to 322
     - 255 to 287
   * - BUFx12f of its own, fed from the net above that leaf
     - 293 at the worst
     - 255 to 287

The BUFx4 drove its 25 fF in 80 ps. The BUFx12f version is kept, which
clocks the SRAMs within 6 ps of the latest flop. The tree has 847 buffers in
6 levels from a BUFx12f root. The flow's own clock check (``make clock-tree``)
on the tree stage reads register clock pins at 237.4 to 272.4 ps at SS and
139.4 to 164.9 ps at FF, within 20.2 ps of their mean.

Constraints after the tree
--------------------------

The first hold stage read the constraints before marking the tree as built,
so the port budgets counted from the ideal clock edge while the registers saw
the clock 270 ps later. Every input looked 268 ps short of hold, and repair
added 3,637 buffers. With ``::clock_tree_built`` set before the constraints
are read, the worst hold slack before repair was -32.0 ps and repair added 860
buffers in functional mode and 34 more in shift mode.

Setup repair after the tree
---------------------------

``repair_timing -setup`` after the tree had not finished its first pass after
25 minutes, once with both corners loaded and once with SS alone. A stack
sample showed it recomputing the required times of the whole lane for each
move. Setup is therefore repaired at placement, with the stage margin, and
the tree and global-route stages repair hold and electrical rules only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Time (s)
   * - placement (``rework``)
     - -32.0
     - -2.4
     - not timed
     - 79,660
     -
   * - tree
     - -60.0
     - -17.3
     - -34.3
     - 81,248
     - 79
   * - hold repair
     - -60.0
     - -17.3
     - +10.0
     - 82,142
     - 252
   * - global route
     - -96.5
     - -53.9
     - +10.0
     - 82,215
     - 395

Global routing ended with no overflow, 656,880 um of wire and 32% of the
routing resources used. The tree costs about 28 ps over placement: a 5%
derate on about 270 ps of clock path on each side, less 12 ps of common path.
Global route costs another 37 ps. Every failing group is in the unpacker,
with the decoders' own loop (view to view) at -79 ps, so these paths need RTL
work.
