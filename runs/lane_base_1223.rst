Lane from a clean checkout: run harq_lane/base of 12-23
=======================================================

``harq_lane/base`` of 12-23 is the lane built by ``make`` from an empty
``build/`` in a clean clone, at the default settings (4 placement threads,
6 routing threads). Synthesis to global route ran at commit ``545024a``, the
ECO and everything after it at ``a16e967``; the stages in between have the
same inputs at both commits, which their stamps show, so ``make`` at
``4671e94`` rebuilds the same database. It carries the combiner's beat
counter reset, which ``harq_lane/r7`` did not, and it is the first run of
the ECO that routes only the nets it changes.

The ECO
-------

Until this run the ECO extracted the routed database that it was about to
repair, took the wires of every signal net, clock nets included, and routed
the block again. It could not keep any wires: OpenRCX rewrites the wires
that it extracts (review table F12), and ``harq_top/r9ck``, which kept the
clock nets, stopped with DRT-0206 after 112,678 markers. The full route
moved clock arrivals after the hold repair and once routed a crossbar leaf
on a detour (review table F18).

The ECO now reads the route stage's own SPEF, written from the same wires
after the database was saved, and never extracts before it routes. Every
net whose pins the repair leaves alone keeps its wires, every filler goes
back unless a new or moved cell stands on it, and the places that moved
cells left are filled with the smallest fillers. The changed nets and the
small nets of the cells beside new cells in the same row are routed. A pin
that the router refuses an access point (DRT-1231) gets its net routed
again, up to six times; this run met none::

    eco: 142 cells added, 0 removed, 142 new or moved, 1731 nets changed of which 1448 beside new or moved cells
    eco: 91388 fillers taken out, 91199 put back, 568 small ones in the gaps
    [INFO DRT-0199]   Number of violations = 1205.
    eco: 0 violations after detailed route

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - ``r7``
     - ``base`` of 12-23
   * - placement
     - 2,129 s with global placement
     - +84.1 ps, 17.0% SLVT
     - +59.0 ps, 20.4% SLVT (margin 95 ps, missed)
   * - tree and hold repair
     - 103 s and 556 s
     - +30.9 ps, 1,069 hold buffers
     - +26.5 ps, 1,200 hold buffers (margin 40 ps, missed)
   * - global route and repair
     - 547 s
     - +19.0 ps
     - +17.4 ps, 0 overflow (margin 20 ps, missed)
   * - detailed route, extracted
     - 7,034 s
     - +1.77 ps, hold -3.94 ps
     - +11.03 ps, hold +2.59 ps, 0 markers
   * - ECO
     - 2,909 s, then 16 s and 42 s
     - 68 SLVT swaps, 170 hold buffers, full route, +13.78 ps,
       hold +5.97 ps
     - 1 SLVT swap, 142 hold buffers, 1,731 nets routed, +15.42 ps,
       hold +9.92 ps, 0 markers, 0 slews; no repeater or delay cell
       after it
   * - final
     - with the ECO
     - 79,838 cells, 16.5% SLVT
     - 79,916 cells, 19.7% SLVT
   * - GDS
     - 191 s
     - streamed
     - streamed, 174,774 instances

The detailed route took 7,034 s against 4,352 s in ``r7``, with trial top
runs sharing the machine. The placement margin is missed by 36.0 ps, as in
the scratch run ``harq_lane/r8`` of the same flow: the worst path after
placement runs from the input port ``pool_req_ready``, whose budget the
SLVT swaps can't shorten.

Sign-off
--------

``signoff run signoff/harq_lane.toml -D run=base`` passes 27 checks: setup
+14.5 ps at SS, hold +9.9 ps at FF and +22.8 ps at SS in both modes, no
slew or capacitance over, clock slew 23.5 ps, IR drop 0.85%, DRC (0
violations) and LVS, the RTL proof, benches, coverage (98.8% of lines,
98.2% of branches) and mutants. It ends SIGNOFF FAIL on the record check
alone::

    fail wire_length_um: 5.2327e+05, recorded as 5.0238e+05 (within 1e+04)

``runs/signoff.csv`` holds ``harq_lane/r7``'s figures. A first run had been
stopped after its RTL check failed on the pending row of ``r7``'s RTL miss,
which this run does not have. Run again with ``--record``, which writes the
run's figures to ``runs/signoff.csv``, it ends::

    SIGNOFF PASS harq_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Own checks, on the SPEF of the sign-off run: scan shift passes (8 chains,
6,748 flops), the layout figures pass (55.8% starting utilization, 61.3%
final), the clock tree passes (registers 222.6 to 251.8 ps at SS, 18.0 ps
off the mean of 233.8 ps at worst), and RC correlation fails with 19 of the
1,000 worst endpoints beyond 45.45 ps (mean 5.9 ps, deviation 15.7 ps).

Release bars
------------

On 12-23, in the same clone at ``ab3b601`` (flow content as above), with
the locked limits in reach of the lock check::

    signoff run signoff/harq_lane.toml -D run=base --release -j 4 --out build/signoff/harq_lane_release

It applies the release bars, under which an open item fails, and ends
after 3,259 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 3062 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS harq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of the run with ``--record`` (setup +14.5 ps, hold
+9.9 ps, 523,270 um of wire, 86.8 mW). The lane's open items in
``signoff/pending`` (placement margin, RC correlation) are the project's
own checks, which sign-off does not judge.

Again on a new machine
----------------------

The machine of these runs was replaced before the next session, and its
``build/`` with it. On 12-23 from 23:08 the lane was built again by ``make
LEVEL=harq_lane RUN=base gds`` from an empty ``build/`` in a clean clone
at ``2582712``, whose only flow change against ``a16e967`` is the ECO's
wider DRT-1231 retry (which this route did not meet). Every stage repeated
the figures above to the picosecond at the same thread counts::

    place: worst setup slack 59.0 ps, margin 95 ps, missed by 36.0 ps
    cts: worst setup slack 26.5 ps, margin 40 ps, missed by 13.5 ps
    grt: worst setup slack 17.4 ps, margin 20 ps, missed by 2.6 ps
    worst slack max 11.03        (detailed route, extracted)
    worst slack min 2.59
    slvt: 1 cells swapped to SLVT
    eco: 142 cells added, 0 removed, 142 new or moved, 1731 nets changed of which 1448 beside new or moved cells
    worst slack max 15.42        (after the ECO)
    worst slack min 9.92

Times: synthesis 288 s, scan 20 s, floorplan 14 s, grid 85 s, global
placement 1,263 s, placement 1,041 s, tree 120 s, hold repair 553 s,
global route 635 s, detailed route 7,776 s, ECO 3,427 s, last SLVT step
13 s, final 43 s, GDS 202 s: 4.1 hours from an empty ``build/`` to the
GDS (finished 12-24 03:26), with the top's synthesis, a CI rehearsal and
the netlist reset simulation beside it.

The own checks on this build, on the SPEF of its sign-off run, give the
same figures as before: scan shift passes (8 chains, 6,748 flops), the
layout figures pass (55.8% starting utilization, 61.3% final), the clock
tree passes (registers 222.6 to 251.8 ps at SS, 18.0 ps off the mean of
233.8 ps; 130.9 to 152.5 ps at FF), and RC correlation fails with the same
19 endpoints beyond 45.45 ps (worst 66.8 ps at ``u_writeback/out_data[66]``).

Its release run, in the clean clone at ``0948f0c`` (the lane's flow
files as at ``2582712``)::

    signoff run signoff/harq_lane.toml -D run=base --release -j 4 --out build/signoff/harq_lane

ended after 3,199 s with the record check comparing every figure with
``runs/signoff.csv`` as written on 12-23::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_llr_per_cycle=30.84 bench_cross_llr_per_cycle=31.05 synth_cells=73484 die_area_um2=25461 core_area_um2=25110 cell_area_um2=9773.4 wire_length_um=5.2327e+05 power_mw=86.754 period_ns=0.909 setup_slack_ns=0.014542 hold_slack_ns=0.009916 timed_endpoints=28714 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS harq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first call with ``--release --record`` was refused at once (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``), so the record was not written again; it did not need to
be, since every figure repeated. The netlist reset simulation of the same
clone (``make RUN=base LANE_RUN=base reset-sim-netlist``, on this lane's
and the top's synthesized netlists) passed its five power-up runs in
1,155 s, and the RTL reset simulation passed in 55 s.
