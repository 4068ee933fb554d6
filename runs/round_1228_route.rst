The top's detailed route on the new grid converges slowly
=========================================================

``harq_top/base`` of 12-27 evening (RTL of commit ``40c4c3d``, on
``harq_lane/base`` of 12-27 evening, the top's new grid) had ended its
global route stage with no overflow in any route (run record "The top's
grid leaves the spine's tracks to the signals"). Its detailed route of
that evening was stopped with its session. On 12-28 make took it up again
at the detailed route, from the saved ``8_grt.odb``::

    make LEVEL=harq_top RUN=base LANE_RUN=base gds

The route stage runs on its own pinned 12 threads. It started at 02:54.

Detailed route
--------------

The router's passes, with the markers left at the end of each and the
time each took, as the route stage's log gives them:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers left
     - Time (min:s)
   * - 0
     - 22,362
     - 29:22
   * - 1
     - 6,233
     - 45:57
   * - 2
     - 6,010
     - 33:48
   * - 3
     - 2,345
     - 21:35
   * - 4
     - 1,457
     - 9:22
   * - 5
     - 1,254
     - 9:14
   * - 6
     - 1,043
     - 7:00
   * - 7
     - 958
     - 7:10
   * - 8
     - 813
     - 14:56
   * - 9
     - 745
     - 19:54
   * - 10
     - 482
     - 19:57
   * - 11
     - 313
     - 28:58
   * - 12
     - 193
     - 30:01
   * - 13
     - 108
     - 18:34
   * - 14
     - 91
     - 17:49

After pass 0, 17,003 of the 22,362 markers were on M2: end-of-line
keep-out 6,828, shorts 2,927, markers to check again 2,462, end-of-line
spacing 1,543 and metal spacing 614. After pass 6, 598 of the 1,043 were
on M2 (shorts 232, end-of-line keep-out 249). From pass 8 on, each pass
took longer while the processor time fell, and the load average was 1.0
at 07:41: one worker was still busy while the others had ended. The stage's limit is
15 passes (0 to 14 with ``droute(end_iter)`` at 14), converged or not. After pass 13, 77 of
the 108 markers were on M2 (shorts 26, end-of-line keep-out 36).
The router's passes took 5:13:54 and the whole stage 19,689 s, with 91
markers left (69 on M2: end-of-line keep-out 36, shorts 16, end-of-line
spacing 11, metal spacing 6). Their centres all lie in x = 228.1 to
250.3 um, y = 141.4 to 149.2 um, 54 of them in x = 240 to 250 um (read from
``9_route_drc.rpt`` in 5 um bins): the corridor under
pool bank 2, around the column of x = 238.3 um where the global route of
the grid as released had overflowed.

Extracted (OpenRCX, SS and FF), the routed top reads::

    worst slack max -116.43
    worst slack min -19.53
    tns max -390.91
    routed: 42866 cells, 6156.4 um2, LVT 38132, RVT 3480, SLVT 1254 (2.9%)

The worst setup paths run from the pool's ``access_lane[0][1]`` register
into lane 1's ``pool_resp_rdata`` pins (-116.4 ps, 9 endpoints) and from
gather channel 2's FIFO into the crossbar's credit counters (-38.2 ps, 3
endpoints). The paths were not traced further in this round. ``make``
went on to the clock repair stage (``9_clock``) at 08:23.
``runs/harq_top_base_1228_9_route.png`` is the routed top.

The route of ``harq_top/base`` on 12-26 (the grid as released, M2
keeping 0.25 of its tracks free in global route) ended with no marker in
7,142 s. This route keeps 0.15 of M2 free, which the grid as released
needed for a global route with no overflow (run record "The lane built
again on a new machine, and the top started again on a mended crossbar").
The global route of this top used 25.6% of M2's tracks over the whole die.

Global route with M2 keeping 0.25 free on the new grid
------------------------------------------------------

A scratch global route of this top's tree and hold repair stage
(``7_hold.odb``), with M2 keeping 0.25 of its tracks free and every other
share as in the top's configuration, ran on 3 threads beside the route from
07:44. The first route left overflow, and after all 40 extra passes
(2,853 s) 10 overflowed resources were left (``groute: 10 overflow
left``), where the route with M2 keeping 0.15 free had none left after 15.
A freer M2 on this grid is therefore no ready cure,
and the markers' place points again at the corridor under pool bank 2.

The lane's own checks and the netlist reset simulation
------------------------------------------------------

Beside the route, on 12-28:

- ``make LEVEL=harq_lane RUN=base scan-shift layout-figures clock-tree
  rc-correlation`` on ``harq_lane/base`` of 12-27 evening: scan shift
  passes (8 chains, 6,750 scan flops), the layout figures pass (SLVT
  19.2%, 61.4% final utilization), the clock tree passes (registers 205.0
  to 248.4 ps at SS, 27.4 ps off the mean at worst), and RC correlation
  fails with 38 endpoints beyond 5% of the period (mean 10.5 ps, deviation
  14.5 ps). Every figure is that of the lane built on 12-27.
- ``make RUN=base LANE_RUN=base reset-sim-netlist`` on the synthesized
  netlists of ``harq_top/base`` and ``harq_lane/base`` of 12-27 evening
  (1,519 s): the five power-up runs pass with identical traces, and the
  plain four-state run fails from gate pessimism at core cycle 188
  (``u_lane0.pool_req_valid``, 38,818 misses), as on 12-27.

What is open
------------

The top has a routed database (``9_route.odb``) with 91 router markers
left, and no final database, GDS, sign-off run or own check on a layout.
Its clock repair stage was running when this record was written. The
stages after the route each route their changed nets again with the same
router, which also works on the markers left; the clock repair and ECO of
12-26 took 3,818 s and 5,187 s on the grid as released. The route stage
saves its database only at its end, so a stop inside it loses the whole
route.
