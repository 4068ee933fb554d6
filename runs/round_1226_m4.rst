The no-page mark mended, and both levels built again from it
=============================================================

On 12-26 the packer's mark that no page could be had (``bare_q``) was found
to outlive its codeblock (design review, M4). The mend changes the lane's
RTL, so the lane of the present RTL was built again from synthesis, and the
top on its views. This record covers the mend, its tests, the flow changes
made while the lane was running, and how far both runs came.

The mend
--------

With lane 0 and the pool full, new data for id 100 (16 groups) and id 101
(1 group) back to back, and two pool codeblocks released about 10 cycles
after id 100's header, the two pool pages were back some 50 cycles before
id 101's header, yet id 101 overflowed at its first word. The mark that id
100 set was cleared only by a page take, and no pool page was asked for
during id 100's overflow. Commit ``7e13435`` clears the mark at the
codeblock's last word, sets it only while a codeblock is packed or due, and
lets a header due behind an overflowing codeblock ask for its pool head page
at once.

The overflow run got three cases (the issue's input, its four-group variant,
and a lane that overflowed and went idle while pool pages came back), each
demanding that the retransmission of id 101 combines. On the packer before
the mend each failed::

    1-group copy behind an overflow: retransmission of id 101 left uncombined
    at beat 0 of 4 (31f728a0fb890c, combined 1de32880d68887 due), so its
    stored copy was lost

With the mend both benches pass (top 16 of 16, lane 15 of 15). The latency
run gives 6 of 9 core cycles for a data beat and 14 of 16 for a first beat,
as before, and the workload 30.85 LLRs a cycle. Coverage and mutants are
unchanged: top 99.47% of lines and 99.27% of branches, 28 of 30 and 19 of
20 mutants; lane 99.00% and 98.65%, 29 of 30 and 17 of 20.

The page model now has the mended rule and a check that a codeblock whose
header came while a page was within its lane's reach gets its head page
(8,732,345 states, 111 s). On a copy with the old rule that check fails in
18 steps.

Flow changes
------------

Sign-off of the earlier top (``harq_top/base`` of the first session of 12-26)
had missed the port skew of ``clk`` (84.3 ps at SS) and two data slews
(406.8 ps). Both came from the final stage's repeaters: a BUFx4f on the
feed of the crossbar's field gate 1 (``net8683``) added 48 ps and 80 ps of
slew inside that gated branch, and one repeater halfway on a long net left
the crossbar's ``lane_word[124]`` and ``[252]`` with half the wire each.
The final stage now puts a clock buffer on a clock net and a chain of
repeaters at most 40 um apart on a long net, and it ends with an extraction
and timing reports (commit ``8aa54ea``). A dry run on the earlier top's
database placed 20 repeaters on its 11 nets, a BUFx12f on ``net8683``.

The same chain was tried in the clock repair stage on the earlier top's
route, in a scratch run:

.. list-table::
   :header-rows: 1

   * - Clock repair on the route of the earlier top
     - One buffer a group, halfway when far
     - Chain, at most 40 um apart
   * - Buffers
     - 62
     - 101
   * - Clock nets over 50 ps at SS
     - 10
     - 10
   * - Slowest clock sink at SS
     - 389.4 ps
     - 262.3 ps (``net8683``)
   * - Setup (SS)
     - -70.01 ps
     - -76.03 ps
   * - Hold (worst of SS and FF)
     - -91.59 ps
     - -101.83 ps

``net8683`` still took 187.9 um of wire, 70 um of it on M2 and M3, for a
span of 55 um, and the chains on the lanes' clock feeds added insertion
delay. The clock repair keeps one buffer a group.

The lane built again
--------------------

``harq_lane/base`` ran every stage from synthesis on the mended RTL (73,189
cells synthesized). Global placement took 1,199 s and detailed route 3,963 s
on 6 threads, with no violation. Its stage figures, on the fitted
estimates up to global route and extracted after:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - placement
     - +61.3 (margin 95)
     - 
   * - tree and hold repair
     - +15.6 (margin 40)
     - 
   * - global route, 0 overflow
     - +30.0 (margin 20)
     - +10.0
   * - detailed route, extracted
     - +24.42
     - +2.68
   * - ECO (132 hold buffers) and final stage, extracted
     - +24.70
     - +9.57

The final stage of commit ``e01cd9c`` wrote a database byte for byte equal
to that of commit ``8aa54ea``. Sign-off (``signoff run signoff/harq_lane.toml
-D run=base -j 3 --record``, 2,540 s beside the top's placement) ends::

    SIGNOFF PASS harq_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with setup +24.5 ps at SS, hold +9.6 ps at FF and +25.1 ps at SS, IR drop
0.73%, clock slew 25.6 ps at TT, 86.7 mW, 523,926 um of wire, DRC and LVS
clean. The own checks pass scan shift (8 chains, 6,750 flops), the layout
figures (19.2% SLVT, 56.0% starting and 61.4% final utilization) and the
clock tree (registers 205.0 to 248.4 ps at SS, 27.4 ps off the mean at
worst). RC correlation fails with 38 endpoints beyond 5% of the period
(mean 10.5 ps, deviation 14.5 ps, up to 54.2 ps at the input skid
registers), where the lane before the mend had 5.

The top started again
---------------------

The top's netlist came out of synthesis unchanged, since the lanes are
black boxes there, but the new lane's abstract and views ran it again from
synthesis. Placement gave +102.6 ps (margin 105) and the tree and hold
repair -34.7 ps and hold +9.76 ps. The first global route left 4 cells one
track over after 30 passes::

    groute: 4 overflow left, at most 0
    Error: grt.tcl, 20 groute: overflow 4 over 0

All four lay in one column at x = 248 um, y = 187.5 to 193.8 um, the east
edge of pool bank 2 just below the north lanes, each at 9 of 8 horizontal
tracks. Over the SRAMs M6 is the only horizontal layer, and it kept 5% of
its tracks free. With none kept free there, global route left no overflow,
and after its repair and 1,566 SLVT swaps gave +41.8 ps and hold +8.96 ps
(margin 45 ps, missed by 3.2 ps), where the top on the earlier lane had
-34.9 ps on one endpoint. Detailed route took 5,268 s on 12 threads and
ended with no router violation (0 after its 13th pass). Extracted::

    route: 0 violations after detailed route
    worst slack max -71.87
    worst slack min -69.09
    tns max -224.86

against -121.06 ps and -127.34 ps on the earlier lane. From the stage's
own reports (paths not traced further): setup misses at 8 of the
crossbar's lane word registers behind ``skid_valid`` (-71.9 ps) and at one
pool read data bit into lane 1 (-1.9 ps), every other unit +9.6 ps or
more; the worst hold path runs between two lane word registers
(``lane_word[78]`` to ``lane_word[73]``), the same gated branch of the
crossbar. The clock repair, ECO, final stage and closing round were not
run; ``make`` resumes from the saved route database.
