Lane with the pool read port, through global route
==================================================

``harq_lane/r2`` is the lane of the RTL with the second pool port (review
table F1 and F2), built from a clean run folder with 8 threads. Placement
gave the same figures as ``harq_lane/rtl3``, which was built from the same
RTL with 4 threads: 79,501 cells and -3.76 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Time (s)
   * - synthesis
     - not timed
     - not timed
     - not timed
     - 74,986
     - 193
   * - global placement
     - -294.3
     - not read
     - not timed
     - not read
     - 1,145
   * - placement
     - -3.8
     - -0.004
     - not timed
     - 79,501
     - 711
   * - tree
     - -34.4
     - -5.5
     - -35.6
     - 81,080
     - 95
   * - hold repair
     - -34.3
     - -5.5
     - +10.0
     - 82,006
     - 327
   * - global route
     - -60.1
     - -26.9
     - +10.0
     - 82,094
     - 478

Hold repair added 907 buffers in functional mode and 19 in shift mode, and
86 more after global route. Global route ended with no overflow and 655,684
um of wire. Every failing group after global route is in the unpacker::

     slack_ps  fails  from_unit            to_unit
        -60.1    266  u_unpacker/u_window  u_unpacker/g_slot[0].u_decoder
        -56.4      8  u_unpacker/u_window  u_unpacker/u_fetch
        -55.4     31  g_slot[1].u_decoder  g_slot[1].u_decoder (view loop)
        -45.2    143  u_banks              g_slot[1].u_decoder (rd_resp_valid)
        -12.5     12  u_unpacker           u_combiner

The window's group start into the decoders' word registers and the decoders'
own view loop need RTL work before the lane can close. The flow goes on to
detailed routing regardless, so that the routed lane, its GDS and a whole
sign-off run show what else is open.
