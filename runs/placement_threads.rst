Placement threads
=================

The lane's global placement in CI (``harq_lane/ci``, 4 threads) took 809 s,
most of the CI run. We ran the same stage twice more at 8 threads on a copy of
that run's power-grid database (``harq_lane/t8a`` and ``harq_lane/t8b``), to see
whether CI may use more threads without changing its result, and whether that
makes it faster.

All three logs are equal line for line, apart from the thread count, and end
with::

    worst slack max -264.92
    tns max -183099.83
    global placement: 71113 cells, 8377.6 um2, LVT 71095, RVT 18, SLVT 0 (0.0%)

A listing of every instance with its master, location and orientation, and of
every net with its pins, is byte for byte the same for the 4-thread run and
both 8-thread runs (SHA-256 2266fb29...c3c42d, 145,982 lines).

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Wall time (s)
     - Result
   * - harq_lane/ci
     - 4
     - 809
     - reference
   * - harq_lane/t8a
     - 8
     - 987
     - equal
   * - harq_lane/t8b
     - 8
     - 992
     - equal

More threads did not help. The machine was shared with other placement runs,
so the times compare only roughly, but the 8-thread runs kept only 1.3 to
1.5 cores busy on average. We sampled the main thread's stack every 20 s during
the last 11 minutes of ``harq_lane/t8b`` (gdb, 33 samples). In 29 of them the
placer was in its timing-driven step, 26 times in
``rsz::Rebuffer::fullyRebuffer`` under ``rsz::Resizer::findResizeSlacks``,
which rebuffers the worst nets one at a time and updates parasitics and
arrival times after each. Only the timing updates inside it use the other
threads.

What followed: CI sets 8 threads, since it has the machine to itself, and the
thread count is no longer an input of the stage stamps, so a run built at 4
threads is reused by CI. The time can only come down by asking the placer for
less timing-driven rebuffering (``-timing_driven_nets_percentage`` or one
timing-driven iteration instead of two), which changes the placement and needs
its own comparison of slack after detailed placement. That was not run.

Whole CI
--------

``.ci/run`` ran on a clean clone of the committed RTL with the present flow
files in 1,710 s (28.5 min), as ``harq_lane/ci, clean checkout`` in the table
of runs. Lane synthesis was taken unchanged from an interrupted run with the
same inputs a few minutes before. Scan, floorplan and power grid took 89 s,
global placement 1,397 s beside two other placement runs on the machine, the
CI checks 48 s, and the early sign-off runs 128 s (lane) and about 50 s (top).
The top's synthesis (49 s) ran beside the lane. The bench did not build, since
the design list names ``rtl/harq_lane_sender.sv``, which is not committed yet,
so its build and runs are not in this time. CI then failed on design and bench
alone. The flow part passed, with the scan chain length shown as pending
(eight chains of 736 to 740 flops).

The same clone, with every checkout file touched afterwards, ran
``make LEVEL=harq_lane RUN=ci global-place`` in 0.5 s without running a stage,
and a copy of that run with one constraint changed (``set_load``) reran only
global placement. For that last test the tools were replaced by a stand-in
that only touches the checkpoint.

