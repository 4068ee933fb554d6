Top with a tree of its own: run harq_top/r8
============================================

``harq_top/r8`` is the frozen RTL's top on the lanes of ``harq_lane/r6``,
built at 8 threads from ``harq_top/r7``'s placement (the same stamps, so
stages 1 to 6 were taken over) on the views of the lane's final database.
It brings the top's own clock tree for the gated branches (review table
F13), wider slew margins in the ECO's repair, a hold guard on the ECO's
last SLVT swaps, more detailed-route passes and a last stage that puts
repeaters on the nets that the ECO's new wires leave over the slew limit.

The tree
--------

In ``r7`` the lanes' clock pins were sinks of the tree builder. It put them
on a macro tree and balanced the register tree and every gated branch
against the insertion delay of the lane's view with chains of its own
delay buffers: 14 ahead of every free register, 8 to 13 ahead of the gated
ones. Registers then sat at 483 to 737 ps at SS once extracted. Without the
lane pins, on the same placement, the builder balances only the 48 clock
gates' branches against the free registers:

.. list-table::
   :header-rows: 1

   * - Arrival at SS, estimated after the tree
     - r7's builder
     - r8's builder and tree step
   * - free registers
     - 14 delay buffers deep
     - 459.1 to 497.0 ps, mean 473.2 ps
   * - gated branches (means)
     - up to 298 ps apart
     - 445.2 to 499.8 ps
   * - SRAM clock pins
     -
     - 466.6 to 488.8 ps
   * - setup after the tree (estimated)
     - not kept; -39.8 ps after hold repair
     - +19.8 ps
   * - hold buffers after the tree
     - 6,563
     - 4,164 and 214

The tree step then feeds each lane pin from a tap buffer beside a net of
the register tree, with a buffer beside the pin, and balances the lanes on
arrivals scaled by 0.89, the ratio of extracted to estimated clock arrival
in ``r7``; two lanes took one and two delay buffers. A first version left
the lane pins on the clock port's net, which gave that net 92 fF and
609 ps of slew and put the free registers at 851.7 ps instead of 363.9 ps. The step also
upsized six leaf drivers and split one leaf whose register clock pins saw
more than 40 ps of slew (71.4 ps at SS before). A version that also judged
the tree's inner pins split the root's net and lost 70 ps; it was dropped
before the run. Moving gates up the tree, which the step can do beyond
30 ps of offset, was not needed: the worst gated branch stood 28.5 ps from
the free registers.

Once routed and extracted, the free registers sit at 407.8 to 468.2 ps
(mean 425.7 ps), the gated branches' means at 412.3 to 524.1 ps, the SRAM
pins at 416.7 to 451.2 ps and the lane pins at 204.8 to 216.2 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Notes
   * - tree and hold repair
     - 84 s and 162 s
     - +1.9 ps
     - 4,164 and 214 hold buffers
   * - global route and repair
     - 799 s
     - -22.4 ps
     - 2 overflow left; the crossbar's lane words behind a BUFx3 on 47 fF
   * - detailed route
     - 3,879 s
     - -52.8 ps, TNS -0.67 ns, extracted; hold -18.7 ps
     - 0 markers after pass 7
   * - ECO
     - 4,774 s and 9 s
     - +19.5 ps, extracted; hold +0.2 ps
     - 0 markers after pass 11; 43,541 cells, 4.1% SLVT; 4 slews over
   * - repeaters
     - see below
     - see below
     - 3 nets

The route stage itself printed -86.05 ps, on input ports: it reads the
constraints before the extracted wires, so the port budgets' reference
pin, which the SDC picks at the registers' mean arrival, was chosen on
other wires and turned out 100 ps late. Read after the SPEF, as sign-off
reads it, the same database gives -52.8 ps (review table F14). The ECO's
first repair saw the same skewed ports and spent part of its 1,368 SLVT
swaps on them.

ECO and repeaters
-----------------

The ECO's lines::

    eco: 224 slew and capacitance violations before
    [INFO RSZ-0039] Resized 68 instances.
    [INFO RSZ-0038] Inserted 116 buffers in 154 nets.
    eco: SLVT round 1, 1321 cells on paths under 15.0 ps, worst slack -24.4 ps
    eco: 1368 cells swapped to SLVT
    [INFO RSZ-0032] Inserted 642 hold buffers.
    eco: 763 cells added, 0 removed, 1750 nets changed
    eco: 0 violations after detailed route
    worst slack max 19.51
    worst slack min 0.21
    eco: 4 slew and capacitance violations after

The four pins lie on three nets that the new wires made long: two pool
command registers driving 40 and 44 fF (0.392 ns at SS) and a crossbar
buffer driving 46 fF to two lane-word registers (0.328 ns). The new last
stage reads them from the ECO's report, puts a BUFx4 halfway between
driver and loads, and routes only the changed nets again::

    eco_fix: 3 nets over the slew or capacitance limit
    eco_fix: u_pool/_0346_, 3 loads, repeater at 246.653 176.802
    eco_fix: u_pool/_0287_, 3 loads, repeater at 248.586 178.245
    eco_fix: net4064, 2 loads, repeater at 217.444 187.386
    eco_fix: 3 nets over the slew or capacitance limit

The repair route of the changed nets counted 270 markers after its first
pass and 211 after its second, each pass about 15 minutes over the whole
block, and then stopped::

    Error: eco_fix.tcl, 137 DRT-1231

DRT-1231 is a pin without an access point, on a net that the stage had not
changed. The stage stays in the flow with the top's repeater unset, so it
writes the final database unchanged and lists the misses. Destroying the
flagged nets' wires as well and routing again was not tried.

Sign-off
--------

``signoff run signoff/harq_top.toml -D run=r8 -D lane_run=r6 --record``
ends::

    SIGNOFF OPEN harq_top (not signed off): 28 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``r8``
     - ``r7``
   * - setup at SS
     - +19.5 ps
     - -80.5 ps on 81 endpoints
   * - hold at FF
     - +0.2 ps
     - -2.9 ps on one pool SRAM pin
   * - slew
     - 4 pins over 0.32 ns at SS (worst 0.3925 ns), 2 at TT (0.3233 ns)
     - 18 pins at SS (0.366 ns)
   * - clock slew at TT
     - 57.2 ps, passed
     - 102.1 ps on 13 pins
   * - routing
     - passed
     - 5 M3 spacings at the pool SRAMs
   * - IR drop
     - 1.80% on VDD, 1.30% on VSS
     - 1.84%, 1.31%
   * - DRC and LVS
     - 0 judged deck markers (300 of 1,496 windows), 0 shorts, 0 opens
     - the same
   * - size
     - 31,281 cells without buffers and ties, 43,552 placed
     - 31,281 and 48,963

A first sign-off run of the same database, before the open rows of ``r7``
were taken out of the open items, failed only on those rows (nothing
failed under them any more) and on the recorded figures.

Own checks
----------

Run on the final database with the SPEF of that first sign-off run, whose
database and extraction are the same.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layout figures
     - passed: 78.2% utilization, 4.1% SLVT
   * - scan shift
     - passed: 40 chains, 6,792 scan flops
   * - clock tree
     - failed: register clock pins 378.9 to 487.3 ps at SS (mean 398.9 ps),
       364 beyond 45.5 ps of the mean, worst the descriptor table's gated
       entry registers; SRAM pins 387.7 to 420.8 ps; lane pins 192.5 to
       202.7 ps
   * - RC correlation
     - failed: 393 of the 1,000 worst endpoints beyond 5% of the period,
       mean 31.2 ps, most of them input port paths (review table F14)
   * - flat timing
     - failed at SS: setup -59.3 ps on 39 endpoints (TNS -0.69 ns), all
       into the lanes; hold +8.6 ps. Passed at FF: hold +0.2 ps, setup
       +207.0 ps

The worst flat path runs from the top's reset register through a BUFx3
on 52 fF into lane 1, where 273 ps of wire lie between the lane's pin and
its first buffer. Sign-off's top run, which times the lane by its view,
passes it. The other failing paths leave the crossbar's lane words, whose
gated branch comes late, for lane registers about 12 ps before the top's
mean: in flat timing the lanes' registers sit at their pins plus 180 to
190 ps, close to the view's 193.3 ps, and not at plus 229 ps as the
extraction of ``r7`` had suggested.
