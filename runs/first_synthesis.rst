First synthesis of both levels
==============================

The first full synthesis of the lane (``harq_lane/pairs``) gave 65,432 cells,
2.6 times the plan's 25,000. The run before it (``harq_lane/try``) had only the
lane's port list and gave 259 port buffers and one tie cell, which showed the
flow end to end and nothing more. Yosys reported for the lane::

    65432 1.29E+04 harq_lane
     9904  1.1E+03   harq_unpack_decoder$harq_lane.u_unpacker.g_slot[0].u_decoder
    11547 1.28E+03   harq_unpack_window$harq_lane.u_unpacker.u_window

The area of 12,902 um2 holds the eight bank SRAMs (5,504 um2 in the Liberty
view), which leaves 7,398 um2 of standard cells against the plan's 3,250 um2.

Almost two thirds of the cells are in the unpacker. Its window and its three
group decoders shift a wide bit window by data-dependent amounts and find four
codeword boundaries a cycle each, and synthesis builds every shift as a full
barrel shifter. The later RTL of ``harq_lane/base`` grew each decoder to 17,764
cells, so the lane reached 86,740.

.. list-table:: Lane cells by unit
   :header-rows: 1

   * - Unit
     - Plan
     - harq_lane/pairs
     - harq_lane/base
   * - Unpacker (window, fetch, decoders, control)
     - 10,000
     - 42,702
     - 64,141
   * - Encoder
     - 3,000
     - 7,533
     - 7,474
   * - Packer
     - 7,000
     - 7,138
     - 7,139
   * - Combiner
     - 1,000
     - 1,388
     - 1,365
   * - Banks, skid buffers and lane-level cells
     - 4,000
     - 6,671
     - 6,621
   * - Lane
     - 25,000
     - 65,432
     - 86,740

The top's own logic synthesized to 31,103 cells (``harq_top/base``), 1.8 times
the plan's 17,000, with 3,993 um2 of standard cells beside 3,440 um2 of spine
SRAMs. Its earlier netlists of the same day were overwritten by that run, so
only this count is kept.

What followed
-------------

The lane outline is sized from the synthesized area at the specification's
starting utilization of 56%, so it came out at about 189 x 126 um instead of
the planned 160 x 100 um, and the top grew with it. At 86,740 cells the lane
is over the 75,000 that sign-off allows for its planned size (1.5 times
50,000), which stands in ``signoff/pending``, and the unpacker is reworked for
area. The top is within its 51,000.
