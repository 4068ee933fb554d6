Scan chains stitched by clock branch
====================================

The top's hold repair after the tree inserted 4,164 buffers in
``harq_top/r8`` and 5,351 in ``harq_top/r9`` (and 214 and 176 in shift
mode). They were expected to come down with the skew between the top's
branches. They did not, so ``r9``'s database after the
tree (``7_cts.odb``) was timed for hold as the hold stage times it, with
the slow and fast corners loaded and the lane views of ``harq_lane/r6``.

At FF, 3,150 endpoints lie under the repair's 10 ps margin (1,826 under
zero), exactly the count that repair reported. Their kinds:

.. list-table::
   :header-rows: 1

   * - Endpoint (FF, slack under 10 ps)
     - Count
   * - scan hop, QN straight to the next flop's SI
     - 2,429
   * - SRAM pins (the SRAMs' 50 ps hold)
     - 335
   * - from input ports
     - 321
   * - lane pins
     - 48
   * - other register inputs
     - 17

All of them are inside one clock; the constraints take hold off both
crossings between ``clk`` and ``ldpc_clk``. Every failing scan hop joins
two different clock branches, 1,658 of them between FIFO entries of the
gather behind different entry gates. None of the gather's 1,179 hops
inside one branch fails. A typical hop has 31 ps of clock-to-output
against 4.9 ps of library hold, 8 ps of uncertainty and about 20 ps of
derated skew between two gates whose clock paths split about 166 ps from
the root, with a nominal skew of only 0.3 ps. So the cause is the order
of the chains, which ``flow/stages/stitch.tcl`` set by location alone, and
not the skew.

The stitch step now takes, inside each chain's strip, the flops of one
clock branch (the cell that drives their clock net: a clock gate, or the
root) after another, south to north by the branch's mean, each branch in a
snake. To try it, the chains of ``r9``'s placed database were stitched
again in that order (folder ``harq_top/stitchtest``, no other change) and
the tree and hold stages were run on it:

.. list-table::
   :header-rows: 1

   * - After the tree and hold repair
     - ``r9``, by location
     - stitched by branch
   * - hold buffers, functional mode
     - 5,351
     - 1,443
   * - hold buffers, shift mode
     - 176
     - 207
   * - setup at SS, estimated
     - -4.6 ps
     - -14.9 ps
   * - hold at SS and FF, estimated
     - +9.2 ps
     - +9.25 ps

The chains keep their lengths (919 flops on six chains, 914 on one, 364 on
``ldpc_clk``). The setup loss comes from the longer scan wires on the
flops' outputs, which the trial did not repair because it stitched after
placement's repair; in the flow the stitch comes before it. The change
reaches the runs from the next placement on, and the lane takes it too.
The shift-mode figure is low because, with ``scan_en`` held at 1, OpenSTA
passes no rising edge through the clock gates (their enable arc is
conditional on ``ENA + !ENA * SE``), so in the flow's shift-mode sessions
3,165 registers behind the gates are not timed at all; sign-off times
them. The functional-mode repair, which times every SI pin, is what covers
those hops.
