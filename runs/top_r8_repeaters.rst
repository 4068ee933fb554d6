Repeaters on harq_top/r8's last slew misses
===========================================

``harq_top/r8`` ends its ECO with four pins over the 0.32 ns slew limit at
SS, on three nets that the ECO's last route made long (two pool command
registers at 40 and 44 fF, 0.392 ns, and a crossbar buffer at 46 fF,
0.328 ns). The last stage (``flow/stages/eco_fix.tcl``) puts a BUFx4f
halfway between each driver and its loads and routes the changed nets
again. The first attempt, in the run itself, stopped with DRT-1231 (a pin
without an access point) after two passes. Three more attempts were run on
copies of ``r8``'s ``10_slvt.odb`` at 8 threads (folders ``r8fix``,
``r8fix2`` and ``r8fix3``), each with one change justified by what the one
before it showed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed again
     - Fillers
     - Markers after pass 0, 1
     - End
   * - in ``r8``
     - the 3 nets and the repeaters' 3 new nets
     - all taken out, die filled again
     - 270, 211
     - DRT-1231
   * - ``r8fix``
     - and the 269 signal and clock nets of every cell within 2 um of a
       repeater
     - all taken out, die filled again
     - 1,519, 269
     - DRT-1231 on ``u_gather/g_channel[1].u_fifo/entry[219]/SE``
   * - ``r8fix2``
     - as ``r8fix``
     - all taken out, each put back where it was except under the
       repeaters (122,467 of 122,472), 11 small fillers in the gaps
     - 1,519, 269
     - DRT-1231 on the same pin
   * - ``r8fix3``
     - the 181 signal nets of at most 4 pins of those cells
     - put back as in ``r8fix2``
     - 493
     - stopped by hand in pass 1, to free the cores for ``r9``

The flagged pin lies 140 um from the nearest repeater. Its net is a
scan-enable branch of 8 pins (driven by ``wire11286``), which the neighbour
rule took because one of its pins sits beside a repeater. Once its wire is
taken out, every pin of that net needs a new access point among the wires
of nets that keep theirs, and this one gets none. Filling the die again
was the first suspect, because the decap cells carry M1 shapes beside
untouched pins; putting every filler back where it was gave the same
error on the same pin in the same pass, so the fillers are not the cause.

The stage now takes only signal nets of at most ``eco(neighbour_pins)``
pins (4 at the top), never clock nets, and puts every filler back. Whether
that routes clean was not seen: ``r8fix3`` was stopped in its second pass,
after 40 minutes on a machine that ran two routes beside it. The top's
next run (``harq_top/r9``) reaches the stage with the same settings.
