Lane after the area and timing rework
=====================================

``harq_lane/rework`` placed the lane from the reworked RTL in the work tree
(lane files as of 10:18, unpacker files as of 09:31), with 4 threads and the
placement margin of 85 ps as the repair target. Synthesis gave 74,998 cells,
against 86,740 for ``harq_lane/base``, of which 7,889 are buffers and ties.
Each unpacker decoder came down from 17,764 to 12,717 cells. The lane has
6,461 flops, so its eight scan chains hold about 808 each. The outline follows
the cells at 56%, a core of 194.8 x 130.1 um.

Global placement took 876 s and ended at -252.0 ps (TNS -183.4 ns) on 79,024
cells, with 0.21% of the placer's tiles over capacity. Repair, now aiming at
the placement margin, then brought the lane to -32.0 ps::

    [INFO RSZ-0094] Found 2174 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -32.02
    tns max -2429.57
    Design area 15295 um^2 60% utilization.
    placed: 79660 cells, 9586.9 um2, LVT 73490, RVT 22, SLVT 6148 (7.7%)
    margin: place: worst setup slack -32.0 ps, margin 85 ps, missed by 117.0 ps, recorded

All 180 failing endpoints are in the unpacker. The worst groups of the
flow's report by unit are:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Failing
   * - u_banks (``unpack_rd_resp_valid``)
     - unpacker decoders 0, 1 and 2
     - -32.0
     - 125
   * - each decoder
     - the same decoder (view and k registers)
     - -31.3
     - 30
   * - u_unpacker/u_window
     - decoders 1 and 2
     - -30.4
     - 12
   * - u_unpacker/u_window
     - u_unpacker/u_window
     - -9.2
     - 7
   * - u_unpacker/u_window
     - decoder 0
     - -2.5
     - 6

The read-response valid of the bank interface still fans out to the view
registers of all three decoders, now 32 ps short instead of 278. The packer,
encoder and port paths that failed in ``harq_lane/base`` all pass (the worst
port path has +3.9 ps, from the pool request register to
``pool_req_wdata``). The SLVT share is 7.7%, under the cap of 25%.

.. list-table:: Before and after the rework
   :header-rows: 1

   * - Figure
     - harq_lane/base
     - harq_lane/rework
   * - Synthesized cells
     - 86,740
     - 74,998
   * - Core (um)
     - 202.1 x 135.0
     - 194.8 x 130.1
   * - WNS after global placement (ps)
     - -663.3
     - -252.0
   * - WNS after detailed placement (ps)
     - -277.7
     - -32.0
   * - TNS after detailed placement (ns)
     - -240.0
     - -2.4
   * - Placed cells
     - 96,443
     - 79,660

The placement margin of 85 ps is still missed by 117 ps, and the chains of
808 flops are still over 600. Clock tree, routing and hold are not run, and
the bank paths rest on the typical-only SRAM view, so all figures are
estimates. ``harq_lane_rework.png`` shows the same single bank row as before,
with the cells spread evenly over the core and kept out of the pin channels.
