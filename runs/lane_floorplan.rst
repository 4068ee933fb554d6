Lane floorplan: one row of banks or two
=======================================

Finding R8 of the design review says that one row of eight bank SRAMs might
leave too little room for the pins between facing banks. We placed the same
lane netlist (65,420 cells after scan, 5,407 flops) in both floorplans and
ran a trial global route of each (``make route-trial``, M2 to M6 with a layer
adjustment of 0.25). Both outlines are 1.5:1 at 56% starting utilization,
186.8 x 124.7 um for the row (``harq_lane/row``, first run) and
186.7 x 124.7 um for two rows of two pairs (``harq_lane/pairs``). Each pair has
a 10 um pin channel under a soft placement blockage.

The router's closing lines, row first::

    Total          2462918        732854           29.76%             2 /  2 /  5
    [INFO GRT-0018] Total wirelength: 538885 um
    worst slack max -372.01

and two rows::

    Total          2458772        831958           33.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 601995 um
    worst slack max -403.12

.. list-table::
   :header-rows: 1

   * - Figure
     - One row
     - Two rows
   * - WNS after global placement (ps)
     - -338.5
     - -371.5
   * - TNS after global placement (ns)
     - -345.1
     - -361.4
   * - Global-route overflow
     - 5
     - 0
   * - Wire length (um)
     - 538,885
     - 601,995
   * - WNS on global-route parasitics (ps)
     - -372.0
     - -403.1
   * - TNS on global-route parasitics (ns)
     - -414.9
     - -453.5
   * - Usage of M2 / M3 / M4 / M5 / M6
     - 53 / 37 / 36 / 9 / 9%
     - 56 / 42 / 31 / 13 / 24%
   * - Global-route time
     - 3 min 55 s
     - 4 min 44 s

The pin channels did not congest in either floorplan. The five overflows of
the row are all on bank-interface nets in one 1 x 1 um spot at (54.7, 119.7),
over the north end of the third bank from the west, where the router found no
capacity on M2, M4 and M5. The two rows stack the banks over three quarters
of the core's height, so the bank-interface and unpacker nets run around them,
which costs 12% more wire, three times the M6 usage and 31 ps of slack.

We kept the single row. Its few overflows lie on top of one macro, where M6
is still 91% free for the detailed router, while the slack and wire that the
two rows lose would have to be won back elsewhere. The configuration still builds the
two rows with ``MACRO_LAYOUT=pairs``.

Not checked: both runs stop at the trial global route, so no detailed route
or DRC count backs the choice, and the netlist was the first one, before the
unpacker grew.
