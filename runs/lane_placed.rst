Placed lane
===========

``harq_lane/base`` took the lane with three grown unpacker decoders (86,740
cells) through detailed placement with timing repair. The outline followed
the cells, a 202.1 x 135.0 um core at 56% starting utilization with the
single bank row. Global placement ended at -663 ps. Repair brought it to
-277.7 ps but could not close it::

    [INFO RSZ-0094] Found 1504 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2962 instances: 233 up, 0 up match, 0 down, 2729 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -277.65
    tns max -240049.81
    Design area 16800 um^2 62% utilization.
    placed: 96443 cells, 11064.7 um2, LVT 93610, RVT 134, SLVT 2699 (2.8%)

The flow's report of the worst paths by unit (``6_place_worst.rpt``) gives
the worst slack of each pair of units and its failing endpoints:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Failing
   * - u_banks (read data register)
     - each unpacker decoder
     - -277.7
     - 324 each
   * - u_banks
     - u_unpacker/u_window
     - -272.0
     - 67
   * - u_unpacker/u_window
     - u_unpacker decoder 1
     - -218.2
     - 1
   * - u_packer
     - bank SRAM address
     - -209.3
     - 10
   * - u_banks
     - u_unpacker/u_fetch
     - -199.6
     - 13
   * - u_encoder
     - bank SRAM address and write enable
     - -137.6
     - 9
   * - pool_req_ready (port)
     - u_banks/u_pool_request
     - -131.3
     - 148
   * - rst_n (port)
     - bank interface and packer control
     - -101.9
     - 31

Most of the failing endpoints start at one register of the bank interface
(``u_banks/_8004_``), whose read data feeds the window and all three decoders.
Every decoder is 17,764 cells and spreads over the core, so that register
drives a wide fanout across the lane before the decoders' own shift logic. The
packer and encoder paths end on SRAM pins, where the SRAM's setup and its
typical-only view with a 10% derate leave little of the period. The two port
paths have 432 ps inside the lane, after the 450 ps input delay and the
uncertainty, and spend it on the pool request skid buffer and on reset
fanout.

.. list-table:: Before and after the unpacker grew
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - Core (um)
     - WNS (ps)
     - TNS (ns)
   * - harq_lane/row, second
     - 68,994
     - 71,817
     - 188.9 x 126.4
     - -70.6
     - -32.7
   * - harq_lane/base
     - 86,740
     - 96,443
     - 202.1 x 135.0
     - -277.7
     - -240.0

What followed: the lane RTL, the unpacker first, is reworked for area and
timing, and the next lane run is placed from that RTL. The placement
margin of 85 ps is missed by 363 ps, which stands in ``signoff/pending``.
Clock tree, routing and hold are not run yet, and the SRAM paths rest on the
typical-only SRAM view, so all figures are estimates.
