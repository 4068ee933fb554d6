Lane routed: run harq_lane/r3
=============================

``harq_lane/r3`` is the first lane through detailed routing and GDS. It
takes the placement of ``harq_lane/r2`` unchanged (same RTL, same scripts up
to placement), builds the tree and hold repair again, and changes only the
global router's layer shares, which the detailed router follows.

Global route
------------

In ``r2`` every layer kept 25% of its tracks free. The global router then
put most of the wire on M2 to M4 and left M5 and M6 nearly empty, and the
detailed router stalled on end-of-line and spacing markers on M2 at the
cells' pins (run record "Lane detailed route"). ``r3`` keeps 55% of M2, 45%
of M3, 30% of M4 and 15% of M5 and M6 free. Demand after global route, from
the router's own report::

    layer   r2 demand   r3 demand   r3 usage
    M2        298,152     185,680     64.2%
    M3        282,978     236,991     50.1%
    M4        192,278     242,102     50.9%
    M5         63,819     123,519     19.2%
    M6         35,463      98,016     20.7%

Neither run overflowed. Wire grew from 655,684 to 667,474 um, and setup
after global route read -75.7 ps against -60.1 ps, on the same unpacker
paths.

Detailed route
--------------

Markers after each pass of the detailed router, 8 threads::

    pass   r2 markers   r3 markers   r3 time
    0          35,860       24,916   15.9 min
    1           6,985        3,796   19.3 min
    2       (stopped)        3,165   14.1 min
    3                           91    7.3 min
    4                            4    0.5 min
    5                            4    0.1 min
    6                            0    1.7 min

The route ended clean after 66 minutes, with 519,146 um of wire and 925,496
vias. M2 end-of-line keep-outs were still the largest group after pass 2
(1,431 of 3,165). The GDS streamed in 139 s.

Sign-off
--------

``signoff run signoff/harq_lane.toml -D run=r3`` on this layout passed
placement, grid, routing (0 shorts, 0 opens), drc (0 markers of the kit's
deck), lvs (0 shorts, 0 opens, metal and vias traced to the cells' pins),
antenna, macros, equivalence with the synthesized netlist, gate simulation,
crossings, clocks, power, IR drop and the constraint checks. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, extracted
     - -92.7 ps, 837 endpoints, TNS -18.5 ns, all in the unpacker (F4)
   * - Output budget
     - ``pool_req_wdata`` 46 ps over on 19 bits
   * - Hold at FF
     - -3.0 ps on one SRAM address pin
   * - Slew over 0.32 ns
     - 22 pins at SS, 58 at FF
   * - Clock latency at SS, mean
     - 233 ps, skew 49 ps
   * - IR drop
     - 0.84% (VDD), 0.81% (VSS), against 1.0%
   * - Power, workload run, TT
     - 85.8 mW, 56.7 mW of it in the SRAMs
   * - Utilization
     - 62.2%, 82,608 placed cells
   * - RTL proof
     - outputs, SRAM inputs, clocks and resets proved; 2,506 registers
       without a partner, 7 differ, 10 undecided (not traced)

The open items stand in ``signoff/pending``.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - every chain shifts its pattern after exactly its length; 8 chains of
       808 and 809 flops, over the 600-flop target
   * - Layout figures
     - 61.8% utilization at final, starting utilization 55.9%
   * - Clock tree (SS and FF, sign-off's SPEF)
     - registers 204 to 253 ps at SS, SRAMs 244 to 254 ps; 121 to 156 ps
       at FF; passed
   * - RC correlation, 1,000 worst endpoints
     - placement estimate minus OpenRCX: mean 15.3 ps, deviation 13.3 ps,
       29 endpoints beyond 5% of the period (worst 100.9 ps, a decoder view
       bit); failed

The lane's view for the top was written from this layout, one corner a
session. Its clock tree path attributes read 91.6 to 130.5 ps at SS,
although the same session, extracted and without a port driver, puts the
registers at 156 to 237 ps. The view's timing arcs do carry the real
latency (clock to ``out_valid`` 357 ps). The top's tree balances on the
attribute, so the lane registers stand about 70 to 100 ps behind the top's
in the routed top (review table F9).
