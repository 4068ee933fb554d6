The top of the present RTL after its route
==========================================

From 14:33 on 12-26 ``make LEVEL=harq_top RUN=base LANE_RUN=base gds``
went on from the saved route database of ``harq_top/base`` (the top of the
present RTL on ``harq_lane/base`` built from commit ``7e13435``), through
the clock repair, the ECO, the final stage and the closing round. The
netlists of the same runs were also given the netlist reset simulation.

Where the routed top loses its hold
-----------------------------------

The worst hold path of the route's extraction (-69.1 ps at FF) runs
between two lane word registers of the crossbar, ``lane_word[78]`` to
``lane_word[73]``, both under the crossbar's field gate 1. Timed in a
scratch session on the route stage's SPEF, the launch clock reaches its
register at 264.8 ps and the capture clock at 375.7 ps. The capture's
last net, ``clknet_3_1_0_u_crossbar/g_fields[1].fields_clk`` (11 sinks),
gives 251.4 ps of slew and 83.6 ps of wire delay at FF, and the feed of
the gate itself from ``clkbuf_leaf_2_clk`` 182.5 ps and 54.8 ps.

The route's clock nets are much slower than the tree step counted, and not
because any clock buffer moved: all 898 clock buffers and gates stand
where the tree step put them (compared between ``7_cts.odb`` and
``9_route.odb``). One level net, ``clknet_5_24_0_clk_regs``, from its
driver at (251.0, 176.6) um to eleven sinks in a column at x = 208 um and
one at (252.8, 187.7) um, shows the difference:

.. list-table::
   :header-rows: 1

   * - ``clknet_5_24_0_clk_regs``, SS
     - Estimate on the global route database (fitted wire RC)
     - Route stage's extraction
   * - Wire capacitance
     - 16.3 fF
     - 30.8 fF in all, 11.4 fF of it to ground
   * - Resistance
     - about 1.9 kOhm (about 90 um)
     - 4.1 kOhm over 83 pieces
   * - Slew at the sinks
     - up to 81.3 ps
     - up to 454.7 ps

The net's sinks stand in the channel between pool banks 0 and 1 (x = 203.5
to 213.5 um), and its driver in the channel between banks 2 and 3 (x =
248.9 to 258.9 um); banks 1 and 2 lie between them from y = 154.8 to
196.8 um. The routed wire (156.3 um: 101.3 um on M5, 33.2 um on M4,
21.9 um on M6, 90 vias) goes south from the driver, round the banks' south
end on M4 at y = 145 um, and north again up the west channel on M5. The
estimate draws the net straight across the two banks, where only M6 runs
horizontally and the global route keeps none of its tracks free. The tree
step clustered sinks across the banks, and nothing in it sees that the
wire must go round. The field gate 1 branch of the crossbar spans banks 2
and 3 in the same way (its sinks from x = 231 to 287 um).

The same clock nets on global-route estimates
---------------------------------------------

In a scratch session on the global route stage's database (``8_grt.odb``,
SS, fitted wire RC, global route run again on 3 threads in 208 s), the
slowest sink of every clock net on placement estimates and on global-route
estimates:

.. list-table::
   :header-rows: 1

   * - Clock net, SS
     - Placement estimate
     - Global-route estimate
     - Route stage's extraction
   * - ``clknet_3_1_0_u_crossbar/g_fields[1].fields_clk``
     - 35.8 ps
     - 231.3 ps
     - 252.2 ps
   * - ``clknet_5_24_0_clk_regs``
     - 81.3 ps
     - 187.4 ps
     - 454.7 ps
   * - clock nets over 50 ps
     - 17
     - 38
     - 36

The global route goes round the SRAMs as the detailed route does, so its
estimate finds the slow clock nets before the detailed route, where the
placement estimate that the tree step and the global route stage's repair
read does not (the global route stage's repair_design leaves clock nets
alone).

A second scratch session ran the clock repair stage's grouping (its
procedures and settings, taken from its script) on those global-route
estimates instead of an extraction, in two rounds, each followed by
legalisation of the new buffers and a new global route, with nothing else
repaired:

.. list-table::
   :header-rows: 1

   * - On global-route estimates, SS
     - Clock buffers
     - Clock nets over 50 ps
     - Setup
   * - ``8_grt.odb`` as saved
     - 
     - 38 (worst 231.3 ps)
     - -5.64 ps
   * - first round
     - 54
     - 25
     - -40.46 ps
   * - second round
     - 79
     - 18
     - +19.76 ps

The global route stage itself had ended at +41.8 ps; why this session,
with its global route run afresh and one corner loaded, reads -5.64 ps on
the same database was not traced, so only the differences between the
rows mean anything. The worst net left in both rounds is the port net ``clk`` itself
(165.6 ps), which the repair leaves to the port's constraints. Hold and
the detailed route were not run on it. A clock repair on global-route
estimates ahead of the detailed route would route those nets once, where
the present flow routes them, repairs them and routes them again; it was
not built in this round, since the global route stage's script is shared
with the signed-off lane, whose stamps it would change.

Netlist reset simulation
------------------------

``make RUN=base LANE_RUN=base reset-sim-netlist`` on the synthesized
netlists of ``harq_top/base`` and ``harq_lane/base`` (867 s)::

    reset: four-state run, every flop unknown at power-up: FAIL, 38818 misses
    in 2048 clk and 2235 ldpc_clk cycles, 198 beats out, 140 s
    reset: four-state u_lane0.pool_req_valid unknown, first at core cycle 188
    ...
    reset: 5 power-up runs, traces of 83 control outputs (256 bits) compared
    over 2048 clk and 2235 ldpc_clk cycles
    RESET SIM NETLIST PASS

The five power-up runs (all 0, all 1 and three random states, 33,930
flops) each send 3,231 beats with no miss. The plain four-state run fails
from gate pessimism as on the earlier RTL, now from core cycle 188 with
38,818 misses.

Clock repair
------------

The clock repair stage found 36 clock nets over 50 ps at SS, the worst
252.2 ps on ``clknet_3_1_0_u_crossbar/g_fields[1].fields_clk``, and put 51
clock buffers in (3,568 s on 12 threads, 0 router violations). It left 26
nets over 50 ps, the worst 188.0 ps at the root of the same gated branch
(``clknet_0_u_crossbar/g_fields[1].fields_clk``, whose sinks are now four
of the new buffers up to 45 um from its driver). Setup went from -71.87 ps
to -36.05 ps and hold from -69.09 ps to -42.12 ps on the stage's
extraction (42,869 cells, 6,128.7 um2).

ECO
---

The ECO read the clock repair's extraction: 95 slew and capacitance
misses, setup -36.05 ps (TNS -177.8 ps) and hold -42.12 ps. Its repair
found 198 slew misses on its estimate and mended them with 181 buffers and
47 resized cells; 125 cells went to SLVT (5.5% of the cells), setup repair
took the last endpoint (lane 2's ``pool_req_ready``) from -14.4 ps to
+15.5 ps, and hold repair put in 698 buffers for 246 endpoints, from
-79.4 ps at the crossbar's ``lane_word[244]``. In all 881 cells were
added and 5,483 nets lost their wires (3,640 of them beside new or moved
cells).

The route refused an access point in its third pass::

    [ERROR DRT-1231] Pin g_channel\[2\].u_input_stage/header_word\[13\]$_DFF_P_/D
    does not have access point
    eco: no access point at g_channel\[2\].u_input_stage/header_word\[13\]$_DFF_P_/D,
    net decision_word\[13\] and 43 nets around its pins routed again

Markers after each pass of the two calls, against the ECO of the top on
the earlier lane (``harq_top/pre32``), which met no refused pin:

.. list-table::
   :header-rows: 1

   * - Pass
     - First call
     - Second call
     - ``harq_top/pre32``
   * - 0
     - 19,846
     - 23,351
     - 20,347
   * - 1
     - 4,038
     - 7,512
     - 2,010
   * - 2
     - refused pin
     - 6,401
     - 1,317
   * - 3
     - 
     - 5,276
     - 338
   * - 4
     - 
     - 5,013
     - 204
   * - 5
     - 
     - 4,885
     - 102
   * - 6
     - 
     - 4,670
     - 53

After the refused pin the second call's markers fell by 2 to 5% a pass
instead of by half; most of them were shorts and end-of-line spacing on
M2 (1,530 shorts and 861 end-of-line keep-outs after pass 4). Why the
second call converges so much more slowly was not traced. Passes 7 to 14
took it from 4,606 to 3,491 markers, and the stage ended after 12,260 s::

    10_eco: 3491 violations after detailed route
    eco: timing routed
    worst slack max -332.39
    worst slack min -22.85
    eco: 91 slew and capacitance violations routed
    slvt: 301 cells swapped to SLVT
    eco: timing after
    worst slack max -96.32
    worst slack min -22.85
    tns max -915.12
    after ECO: 43750 cells, 6196.7 um2, LVT 35788, RVT 5297, SLVT 2665 (6.1%)

These figures come from an extraction of wires with 3,491 markers in
them, shorts among them, so they say little about the layout that a clean
route will give. The worst setup path runs from the crossbar's
``skid_valid[0]`` to ``lane_word[219]``, and the seven hold misses that
the final stage found are at pool bank 2's SRAM data and address pins
(up to -22.9 ps at ``wd_in[50]``).

Final stage
-----------

The final stage (``10_fix``) started at 18:57 on the ECO's database: 40
nets over the slew or capacitance limit, 7 hold endpoints under zero and
the ECO's 3,491 markers. It put 40 chains of repeaters on the long nets
and 2 or 3 delay cells ahead of each of the 7 SRAM pins (hold +5.7 to
+19.0 ps before the route), and started its route in a new session at
about 19:10, with 563 nets of neighbouring cells routed again. Markers
after each pass: 6,165, 476, 312, then down to 56, 12, 12 and 1, where
the route ended (a metal spacing marker on M2 between pool bank 2's edge
and a net of bank 1). The stage took 4,280 s::

    eco_fix: 1 router violations left, see 10_fix_drc.rpt
    final: 43839 cells, 6206.2 um2, LVT 35857, RVT 5317, SLVT 2665 (6.1%)
    eco_fix: timing 10_fix
    worst slack max -141.49
    worst slack min -2.91
    tns max -1245.15

Every failing endpoint is one of 23 crossbar lane word registers behind
``skid_valid[0]`` (``lane_word[71]`` the worst); every other unit has
+4.0 ps or more. Seven of those registers' data pins are over the slew
limit of 320 ps at SS, up to 463.7 ps at ``lane_word[82]``. The hold
misses at the SRAM pins were mended to -2.91 ps.

The closing round then started on that extraction: 7 slew and
capacitance misses, 57 cells to SLVT for -126.92 ps, and a repair and
route of the changed nets because misses were left. It was stopped at the
end of the session, so ``final.odb`` was not written.

What the next round has
-----------------------

The route, clock repair, ECO and final stage databases of ``harq_top/base`` are saved
under ``build/`` and ``make LEVEL=harq_top RUN=base LANE_RUN=base gds``
goes on from the closing round. The ECO's route is the weak step of this
run: the clock repair's 51 buffers and the ECO's 881 cells touched 5,483
nets, and after the refused pin the router did not converge within its
15 passes. The scratch sessions above point at a different order for a
new top run: repair the clock nets on global-route estimates before the
detailed route, so that the ECO has fewer clock-driven hold and slew
misses to mend. The last misses of this run are local: the fan-out of
the crossbar's ``skid_valid[0]`` to the lane word registers.
