Placed top
==========

``harq_top/base`` placed the top's own logic (31,103 synthesized cells)
around four copies of the placed lane of ``harq_lane/base``, read as an
abstract and a Liberty view written from its placement. The lanes are
203.1 x 136.1 um, so the core came out at 446.4 x 330.5 um (1.35:1) instead of
the planned 355 x 258 um, with a 58.3 um spine and a corridor of 14.3 um under
the spine SRAMs. Repair closed every path of the top but six::

    [INFO RSZ-0094] Found 133 endpoints with setup violations.
    worst slack max -294.34
    tns max -1212.83
    placed: 31383 cells, 4499.5 um2, LVT 30714, RVT 366, SLVT 303 (1.0%)

The six failing endpoints all run from a lane's pool request outputs through
the top's pool arbitration into another lane's ``pool_req_ready``. The worst
is ``u_lane0/pool_req_word[0]`` to ``u_lane2/pool_req_ready`` at -294.3 ps.
The pool's ready is combinational from the lanes' request registers through
the per-bank round-robin arbiters, so the path starts in one lane and ends in
another, across the spine, in a single cycle.
The next worst group, lane outputs into the crossbar's credit counters, has
+6.6 ps, and the top's own register-to-register paths all pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After detailed placement
   * - WNS (ps)
     - -480.0
     - -294.3
   * - TNS (ns)
     - -5.4
     - -1.2
   * - Cells
     - 30,810
     - 31,383

What followed: every path from a lane output through combinational ready
logic to another lane's input gets a register in the top, starting with the
pool requests and the descriptor write-back. The placement margin of 105 ps is
missed by 399 ps, and the scan check fails on chain length (seven core chains
of 791 flops against about 600). Both stand in ``signoff/pending``. The lane
view carries no paths inside the lane, and the clock tree and routing are not
run, so the figures are estimates.
