Lane with the unpacker change and its ECO: run harq_lane/r4
=========================================================

``harq_lane/r4`` is the first layout of the current lane RTL, with the
unpacker's timing change of review table F4, and the first run through the
ECO stage. Scripts as in ``r3``, with two changes before placement:
``repair_design`` keeps 10% below the slew and capacitance limits, and the
route stage now ends at ``9_route.odb``, which the ECO stage takes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Notes
   * - synthesis
     - 124 s
     - not timed
     - 72,595 cells (74,978 in ``r3``)
   * - global and detailed placement
     - 662 s and 335 s
     - +14.3 ps, ideal clock
     - 74,510 cells, 6.7% SLVT (``r3``: -3.8 ps)
   * - tree and hold repair
     - 55 s and 239 s
     - -22.8 ps
     - 1,035 hold buffers
   * - global route and repair
     - 220 s
     - -58.2 ps
     - 0 overflow, 633,752 um; 86 hold buffers
   * - detailed route
     - 2,780 s
     - -66.7 ps, TNS -7.18 ns, extracted
     - 0 markers after pass 4
   * - ECO
     - 2,981 s
     - -22.8 ps, TNS -0.13 ns, extracted
     - 0 markers after pass 7, 12.3% SLVT
   * - GDS
     - 99 s
     -
     -

After global route every failing group was still in the unpacker: the
decoders' view loop (-58.2 ps, ``k_hot`` and ``view`` into ``view``), the
bank read valid into the window (-45.4 ps) and the window's offer index
into the decoders' word registers (-40.1 ps).

Extraction in the flow
----------------------

The route stage's own figure for ``r3`` had read -5 ps where sign-off read
-92.7 ps. In this OpenROAD ``extract_parasitics`` leaves the timer without
its values: a session on the ``r3`` layout reported 83,351 drivers
unannotated after it, which is every driver of the block. Written to SPEF and read back, the same
extraction gives -92.65 ps. The view, route and ECO stages now go through a
SPEF file and print the count of drivers left unannotated (755 here, all
ties and unconnected outputs). The routed ``r4`` reads -66.7 ps that way.

ECO
---

The ECO stage read the extraction of the routed lane at SS and FF and
repaired in this order, with the tool's own lines::

    eco: 73 slew and capacitance violations before
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    eco: SLVT round 1, 3137 cells on paths under 15.0 ps, worst slack -36.3 ps
    eco: SLVT round 2, 753 cells on paths under 15.0 ps, worst slack -19.3 ps
    eco: SLVT round 3, 379 cells on paths under 15.0 ps, worst slack -7.2 ps
    eco: SLVT round 4, 166 cells on paths under 15.0 ps, worst slack -1.7 ps
    eco: SLVT round 5, 38 cells on paths under 15.0 ps, worst slack 12.6 ps
    eco: SLVT round 6, 21 cells on paths under 15.0 ps, worst slack 15.4 ps
    eco: 4494 cells swapped to SLVT
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 304 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 262 hold buffers.
    eco: 268 cells added, 0 removed, 536 nets changed

The first attempt took out only the wires of the 458 changed nets and kept
the rest. The detailed router's first pass then counted 769,328 markers at
30% and 1,956,633 at its end, and the run crashed (``checkConnectivity
break, net pool_req_write``, then a segmentation fault). The same had
happened on ``r3`` in an earlier trial. The stage now takes out every
signal wire and routes the block again on its guides, which the global
router kept and renewed for the changed nets. That took 40 minutes and
ended clean::

    pass    markers
    0        19,507
    1         4,453
    2         3,570
    3            91
    4            11
    5             1
    6             1
    7             0

Routing again moved some paths: the worst slack on extraction after the
ECO is -22.8 ps (10 ``out_beats`` outputs from the output stage's
registered ready), where the repair had left every path above +15 ps. The
route stage's database carries the pre-change stamp of its inputs: its
list of inputs grew by ``flow/stages/parasitics.tcl`` while the run was
going, and the stage had already run with that file. The power grid
script also changed during the run, for the top only; the lane's grid
from it was written again and compared, and its DEF was identical.

Sign-off
--------

``signoff run signoff/harq_lane.toml -D run=r4`` on this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r3``
     - ``r4``
   * - Setup at SS, extracted
     - -92.7 ps, 837 endpoints
     - -11.2 ps, 1 endpoint (a decoder's ``decode_start``)
   * - Output budget
     - ``pool_req_wdata`` 46 ps over, 19 bits
     - ``out_beats`` 22.8 ps over, 10 bits
   * - Hold at FF
     - -3.0 ps, 1 pin
     - +8.9 ps
   * - Slew over 0.32 ns
     - 22 pins at SS, 58 at FF
     - none
   * - Power, workload run, TT
     - 85.8 mW
     - 85.7 mW
   * - Cell area
     - 10,058 um2
     - 9,545 um2
   * - Wire
     - 519,146 um
     - 491,470 um
   * - RTL proof
     - 2,506 registers without a partner (layout older than the RTL)
     - 1,509 unmatched, 7 differ, 41 undecided

Every other check passed: placement, grid, routing, DRC, LVS, equivalence,
gate simulation on both netlists, crossings, clocks, power, IR drop,
coverage, mutants (29 of 30 and 18 of 20) and the constraint checks. The
RTL proof lists 61 netlist registers that synthesis left without their
names (``u_banks._9184_`` and others) and 52 RTL registers without a
partner; the unmatched ones read them. This is not traced further.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - every chain shifts its pattern after exactly its length; 7 chains
       of 814 flops and one of 811, over the 600-flop target
   * - Layout figures
     - 78,085 cells, 12.3% SLVT (cap 25%), utilization 61.2% at final,
       starting utilization 56.0%; passed
   * - Clock tree (SS and FF, sign-off's SPEF)
     - registers 204.9 to 248.2 ps at SS (mean 230.2), SRAMs 242.1 to
       248.7 ps; 126.0 to 152.3 ps at FF; passed
   * - RC correlation, 1,000 worst endpoints
     - placement estimate minus OpenRCX: mean 13.8 ps, deviation 12.7 ps,
       24 endpoints beyond 5% of the period; failed. Most are the output
       stage's ports (``out_beats``, ``out_llr``, ``out_channel``: 46 to 72
       ps), whose routed wires to the east edge are far longer than the
       estimate, and the worst is a decoder's ``decode_start`` (96.9 ps)

The lane's views for the top were written from this layout, one corner a
session, through SPEF. Their clock tree path attributes read 160.7 to 215.7
ps at SS (rise), against 91.6 to 130.5 ps in the views of ``r3``.
