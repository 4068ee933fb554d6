Release 1.0: harq_lane/base and harq_top/base of 12-24
======================================================

The release's databases are the lane and the top built by ``make`` from an
empty ``build/`` in a clean clone on 12-24 (run records "Lane from a clean
checkout", section "Again on a new machine", and "Top from a clean
checkout"). The lane was built at ``2582712`` and the top up to its ECO at
``0948f0c``; the stages' input stamps are the same at ``cb72d28``, where
the top's last SLVT step and final stage were built again, and the lane's
final stage at ``cb72d28`` writes a database byte for byte the same as
its own (run record "Top from a clean checkout", section "Final stage
again"). Commit ``8fe9c63`` records these figures; this repository has no tag for it.

A whole ``make signoff`` from an empty ``build/`` takes about 4 hours for
the lane and 8 for the top on this machine, more than one working session,
so the release run is that build, with its sign-off runs and own checks run
on its databases at the release's flow.

Verdicts
--------

- ``harq_lane``: **SIGNOFF PASS** (29 checks), also with ``--release``
  (12-24 04:26, 3,199 s).
- ``harq_top``: **SIGNOFF OPEN** on ``clocks`` alone, the clock slew at TT
  (128.69 ps against 60 ps on 62 of 6,810 pins, pending row
  ``harq_top:clocks``); every other check passes, with ``--record``
  writing its figures to ``signoff.csv``. ``--release`` was not run on
  the top: its bars allow nothing open, so with that row it can only fail.

Stage margins and slack
-----------------------

Setup slack at SS (ps) that each stage left, on the fitted wire estimates
up to global route and on extraction after it, against the margins of the
specification (section Stage margins):

+---------------------------+------------------+------------------+
| Stage                     | harq_lane/base   | harq_top/base    |
+===========================+==================+==================+
| placement                 | +59.0 (95,       | +105.2 (105,     |
|                           | missed)          | met)             |
+---------------------------+------------------+------------------+
| tree and hold repair      | +26.5 (40,       | +18.8 (80,       |
|                           | missed)          | missed)          |
+---------------------------+------------------+------------------+
| global route              | +17.4 (20,       | +45.9 (45, met)  |
|                           | missed)          |                  |
+---------------------------+------------------+------------------+
| detailed route, extracted | +11.0            | -11.25           |
+---------------------------+------------------+------------------+
| ECO, own extraction       | +15.4            | +7.77            |
+---------------------------+------------------+------------------+
| sign-off                  | +14.5            | +28.9            |
+---------------------------+------------------+------------------+
| sign-off hold at FF       | +9.9             | +0.1             |
+---------------------------+------------------+------------------+

The lane's placement figure is limited by the input port
``pool_req_ready``; the top's tree figure by the descriptor SRAM's
address from an input stage (pending rows ``margin.harq_lane.place`` and
``margin.harq_top.cts``).

RC correlation
--------------

Placement estimates against OpenRCX on the routed databases, over the
1,000 worst setup endpoints at SS, against 5% of the period (45.45 ps):

- ``harq_lane/base``: mean 5.9 ps, deviation 15.7 ps, 19 beyond (worst
  66.8 ps at the pool write data register ``u_writeback/out_data[66]``).
- ``harq_top/base``: mean 5.0 ps, deviation 18.7 ps, 29 beyond (from
  -85.6 ps at the status outputs to 59.0 ps at the crossbar's lane words).

Own checks
----------

+------------------+-----------------------------+----------------------------------+
| Check            | harq_lane/base              | harq_top/base                    |
+==================+=============================+==================================+
| scan shift       | pass, 8 chains              | pass, 40 chains                  |
+------------------+-----------------------------+----------------------------------+
| layout figures   | pass, 19.7% SLVT            | pass, 4.1% SLVT                  |
+------------------+-----------------------------+----------------------------------+
| clock tree       | pass, 18.0 ps off the mean  | fail, 56.6 ps off the mean       |
+------------------+-----------------------------+----------------------------------+
| RC correlation   | fail, 19 beyond             | fail, 29 beyond                  |
+------------------+-----------------------------+----------------------------------+
| flat timing      | (top check)                 | fail, setup -6.4 ps at SS; hold  |
|                  |                             | met                              |
+------------------+-----------------------------+----------------------------------+

The reset simulation of the RTL passes (``make reset-sim`` in the release
clone, 46 s); the plain four-state run of the
synthesized netlists still fails from gate pessimism (pending row
``reset_sim.netlist``) and was not run again in this release.

Hand-off views
--------------

``make LEVEL=harq_lane RUN=base handoff-level`` and ``make
LEVEL=harq_top RUN=base LANE_RUN=base handoff-level`` wrote both levels'
views (GDS, LEF, Liberty at SS, TT and FF, netlists with and without
supply pins, SPEF, and the SDC of both modes, each read back in ``sta``)
under ``build/handoff/``. The three SPEF files of a level are the same
file, since the kit has one set of extraction rules for every corner.
