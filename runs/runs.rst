Runs
====

Every run so far, in the order it finished. A run is a folder under
``build/LEVEL/``, and ``make LEVEL=... RUN=...`` rebuilds it from the checkout
of its day. Slack is setup slack at SS on estimated wire parasitics, with
ideal clocks up to placement and propagated clocks from the tree on. Hold is
the worst hold slack at SS and FF after repair. Routed runs give sign-off's
extracted figures where a whole sign-off run exists. The SRAMs have only a typical view, derated in the constraints,
and the top is timed against the placed lane's abstract, so every figure here
is an estimate. Area is the standard-cell area at the stage reached, without
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Finished
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - harq_lane/try
     - 12-21 06:45
     - synthesis of the port list
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 19
     - 260
   * - harq_lane/row, first
     - 12-21 07:38
     - trial global route
     - -372.0
     - -414.9
     - not timed
     - 5
     - not routed
     - 8,356
     - 70,693
   * - harq_lane/pairs
     - 12-21 07:39
     - trial global route
     - -403.1
     - -453.5
     - not timed
     - 0
     - not routed
     - 8,401
     - 71,102
   * - harq_lane/row, second
     - 12-21 08:12
     - detailed placement
     - -70.6
     - -32.7
     - not timed
     - 0.21% of tiles (placer)
     - not routed
     - 8,475
     - 71,817
   * - harq_lane/ci
     - 12-21 08:16
     - global placement and CI checks
     - -264.9
     - -183.1
     - not timed
     - 0.32% of tiles (placer)
     - not routed
     - 8,378
     - 71,113
   * - harq_top/det
     - 12-21 08:25
     - global placement
     - -240.0
     - -8.5
     - not timed
     - not routed
     - not routed
     - 4,389
     - 30,347
   * - harq_lane/base
     - 12-21 09:06
     - detailed placement
     - -277.7
     - -240.0
     - not timed
     - 0.91% of tiles (placer)
     - not routed
     - 11,065
     - 96,443
   * - harq_top/base
     - 12-21 09:21
     - detailed placement
     - -294.3
     - -1.2
     - not timed
     - not routed
     - not routed
     - 4,500
     - 31,383
   * - harq_lane/t8a
     - 12-21 09:41
     - global placement, 8 threads
     - -264.9
     - -183.1
     - not timed
     - 0.32% of tiles (placer)
     - not routed
     - 8,378
     - 71,113
   * - harq_lane/t8b
     - 12-21 09:57
     - global placement, 8 threads
     - -264.9
     - -183.1
     - not timed
     - 0.32% of tiles (placer)
     - not routed
     - 8,378
     - 71,113
   * - harq_top/top2
     - 12-21 09:52
     - detailed placement
     - +0.6
     - 0.0
     - not timed
     - not routed
     - not routed
     - 4,851
     - 32,850
   * - harq_lane/lane2
     - 12-21 10:16
     - detailed placement
     - -39.3
     - -14.1
     - not timed
     - 0.23% of tiles (placer)
     - not routed
     - 9,530
     - 78,992
   * - harq_lane/ci, clean checkout
     - 12-21 10:21
     - global placement and CI checks
     - -720.9
     - -879.2
     - not timed
     - 0.23% of tiles (placer)
     - not routed
     - 9,429
     - 79,622
   * - harq_lane/rework
     - 12-21 11:03
     - detailed placement
     - -32.0
     - -2.4
     - not timed
     - 0.21% of tiles (placer)
     - not routed
     - 9,587
     - 79,660
   * - harq_top/rework
     - 12-21 11:46
     - detailed placement
     - +105.1
     - 0.0
     - not timed
     - not routed
     - not routed
     - 5,075
     - 34,900

   * - harq_lane/r1, from rework
     - 12-21 13:46
     - global route (detailed route stopped in its 3rd pass)
     - -96.5
     - -53.9
     - +10.0 (estimated wires)
     - 0
     - 6,041 router markers when stopped
     - 9,903
     - 82,215
   * - harq_lane/rtl3
     - 12-21 14:05
     - detailed placement, 4 threads
     - -3.8
     - 0.0
     - not timed
     - not routed
     - not routed
     - not read
     - 79,501
   * - harq_lane/r2
     - 12-21 15:08
     - global route (detailed route stopped in its 3rd pass)
     - -60.1
     - -26.9
     - +10.0 (estimated wires)
     - 0
     - 6,985 router markers after the 2nd pass
     - 9,904
     - 82,094
   * - harq_top/r2
     - 12-21 15:22
     - hold repair after the tree
     - -305.0
     - not read
     - +9.1 (estimated wires)
     - global route overflowed
     - not routed
     - 5,751
     - 42,235

   * - harq_lane/pad, from r2
     - 12-21 16:47
     - first pass of detailed route, one site of padding
     - not timed
     - not timed
     - not timed
     - 0
     - 35,078 router markers after the 1st pass
     - not read
     - 82,094
   * - harq_lane/mark, from r2
     - 12-21 17:33
     - two passes of detailed route, 12 threads
     - not timed
     - not timed
     - not timed
     - 0
     - 6,985 router markers after the 2nd pass
     - not read
     - 82,094
   * - harq_lane/r3, from r2's placement
     - 12-21 19:44
     - detailed route and GDS; whole sign-off run
     - -92.7 (extracted)
     - -18.5
     - -3.0 at FF (extracted)
     - 0
     - 0 router markers, 0 deck markers
     - 10,059
     - 82,608
   * - harq_top/r3
     - 12-21 20:01
     - global route stopped on overflow (after hold repair: setup -122.7, TNS -2.79 ns)
     - not read
     - not read
     - +9.7 (estimated wires)
     - 26 after 50 passes
     - not routed
     - 5,824
     - 41,579
   * - harq_top/r4
     - 12-21 22:17
     - detailed route and GDS; whole sign-off run
     - -10.6 (extracted)
     - -0.027
     - -5.4 at FF (extracted)
     - 2 after 10 passes, 0 after repair
     - 0 router markers, 42 deck markers (M9 width)
     - 5,833
     - 41,791
   * - harq_lane/r4
     - 12-22 02:32
     - detailed route, ECO and GDS; whole sign-off run
     - -22.8 (extracted, after the ECO)
     - -0.13
     - +8.9 at FF (extracted)
     - 0
     - 0 router markers, 0 deck markers
     - 9,545
     - 78,085
   * - harq_top/r5, on harq_lane/r4
     - 12-22 04:51
     - detailed route, ECO and GDS; whole sign-off run
     - +9.4 (extracted, after the ECO)
     - 0
     - -5.4 at FF (extracted)
     - 4 after 10 passes, 0 after repair
     - 0 router markers, 0 deck markers
     - 6,127
     - 45,778
   * - harq_lane/r5
     - 12-22, time not kept
     - detailed route, ECO, GDS and views; database lost with its machine
     - -17.85 (extracted, after the ECO)
     - not kept
     - +8.93 (extracted)
     - 0
     - 0 router markers; no sign-off run
     - not kept
     - not kept
   * - harq_top/r6, on harq_lane/r4
     - 12-22, time not kept
     - detailed route; ECO stopped with its session
     - -135.37 (extracted, route stage)
     - not kept
     - -26.88 (extracted)
     - 0
     - not kept
     - not kept
     - not kept
   * - harq_lane/r6
     - 12-22 17:08
     - detailed route, ECO (run twice) and GDS; whole sign-off run
     - +11.7 (extracted, after the ECO)
     - 0
     - +8.5 (extracted)
     - 0
     - 0 router markers, 0 deck markers; SIGNOFF PASS
     - 9,692
     - 78,908
   * - harq_top/r7, on harq_lane/r6
     - 12-22 18:53
     - detailed route, ECO and GDS; whole sign-off run
     - -80.5 (extracted, after the ECO)
     - -2.46
     - -2.9 at FF (extracted)
     - 6 after the first pass, 0 after repair
     - 5 router markers, 0 deck markers
     - 6,432
     - 48,963
   * - harq_top/r8, on harq_lane/r6
     - 12-23 00:58
     - tree, detailed route, ECO and GDS; whole sign-off run
     - +19.5 (extracted, after the ECO)
     - 0
     - +0.2 at FF (extracted)
     - 2 after the first pass, 0 after repair
     - 0 router markers, 0 deck markers; SIGNOFF OPEN (4 slews)
     - 6,035
     - 43,552

   * - harq_top/r8fix, r8fix2, r8fix3 (repeaters on r8's ECO)
     - 12-23 05:03
     - repair route of 3 nets with repeaters; r8fix and r8fix2 stopped with DRT-1231, r8fix3 stopped by hand in its second pass
     - not timed
     - not timed
     - not timed
     - 0
     - 1,519, 1,519 and 493 router markers after the first pass
     - not kept
     - not kept
   * - harq_top/stitchtest (r9's placement, chains stitched by clock branch)
     - 12-23 05:02
     - tree and hold repair
     - -14.9
     - not kept
     - +9.25
     - not routed
     - not routed
     - not kept
     - not kept
   * - harq_lane/rs, harq_top/rs (the beat counter reset)
     - 12-23 06:28
     - synthesis, for the netlist reset simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not kept
     - not kept

   * - harq_lane/r7
     - 12-23 06:36
     - detailed route, ECO and GDS; whole sign-off run
     - +13.8 (extracted, after the ECO)
     - 0
     - +6.0 at FF (extracted)
     - 0
     - 0 router markers, 0 deck markers; SIGNOFF FAIL (RTL proof: the beat counter changed after its synthesis)
     - 9,777
     - 79,838
   * - harq_top/r9, on harq_lane/r6
     - 12-23 06:45
     - synthesis to GDS; whole sign-off run
     - +6.3 (extracted, after the ECO)
     - 0
     - -14.6 at FF (extracted, 2 scan hops)
     - 0 after the first pass
     - 0 router markers, 0 deck markers; SIGNOFF FAIL (hold, clock slew, levels)
     - 6,078
     - 44,104
   * - harq_top/r9hold (hold cells on r9's ECO)
     - 12-23 07:32
     - repair route of 2 hold cells; stopped with DRT-1231 in its third pass
     - not timed
     - not timed
     - not timed
     - 0
     - 614 and 257 router markers after the first two passes
     - not kept
     - not kept

   * - harq_top/r9ck (r9's ECO keeping the clock nets' wires)
     - 12-23 08:30
     - ECO repair and its detailed route; stopped with DRT-0206 after the first pass
     - not timed
     - not timed
     - not timed
     - 0
     - 112,678 router markers after the first pass
     - not kept
     - not kept
   * - harq_lane/r8 (the flow of ``69342d6``)
     - not finished
     - detailed route, first pass (27,390 markers); the machine was replaced and nothing was kept
     - +17.4 at global route
     - not timed
     - not timed
     - 0
     - not routed
     - not kept
     - not kept
   * - harq_top/r9hm (r9's ECO with a hold margin of 30 ps)
     - not finished
     - ECO repair (6,624 hold endpoints, 2,538 buffers); the machine was replaced during its route
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not kept
     - not kept
   * - harq_top/t1, on the placed lane's view
     - 12-23 10:25
     - tree; hold repair stopped with RSZ-0060 after 8,675 buffers, since a placed lane's view has no clock tree
     - +105.1 at placement
     - not timed
     - not met
     - not routed
     - not routed
     - not kept
     - not kept
   * - harq_top/t2 and t3, t1's placement
     - 12-23 12:30
     - tree step alone: gate rounds ending on their last state (t2, 65.7 ps worst offset) and on their best (t3, 35.7 ps)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not kept
     - not kept
   * - harq_lane/base of 12-23, clean checkout
     - 12-23 12:41
     - synthesis to GDS; whole sign-off run
     - +15.4 (extracted, after the ECO)
     - 0
     - +9.9 (extracted)
     - 0
     - 0 router markers
     - 9,773
     - 79,916
   * - harq_lane/base of 12-23, release bars
     - 12-23 17:42
     - whole sign-off run with ``--release`` on the same databases
     - +14.5 (sign-off, SS)
     - 0
     - +9.9 at FF (sign-off)
     - 0
     - 0 deck violations; SIGNOFF PASS (29 checks)
     - 9,773
     - 79,916
   * - harq_top/base of 12-23, on harq_lane/base of 12-23
     - not finished
     - detailed route (9,479 s, 0 markers); the ECO's route was in its second start after a DRT-1231 retry when the session closed, and the databases went with the machine
     - -11.25 (extracted, before the ECO)
     - -0.011
     - -32.2 (extracted, before the ECO)
     - 0
     - 0 router markers after the detailed route
     - 5,701 at global route
     - 38,736 at global route
   * - harq_lane/base of 12-24, clean checkout on a new machine
     - 12-24 03:26
     - synthesis to GDS (4.1 hours), every stage's figure as on 12-23
     - +15.4 (extracted, after the ECO)
     - 0
     - +9.9 (extracted)
     - 0
     - 0 router markers
     - 9,773
     - 79,916
   * - harq_lane/base of 12-24, release bars
     - 12-24 04:26
     - whole sign-off run with ``--release`` (3,199 s), record check against the figures of 12-23
     - +14.5 (sign-off, SS)
     - 0
     - +9.9 at FF (sign-off)
     - 0
     - 0 deck violations; SIGNOFF PASS (29 checks)
     - 9,773
     - 79,916
   * - harq_top/base of 12-24, on harq_lane/base of 12-24
     - 12-24 11:40 (GDS)
     - every figure of 12-23 through detailed route (7,119 s on 12 threads, 0 markers); the ECO's route refused the same pin (DRT-1231), its second call stopped at 510 markers, and the final stage's route in a new session cleared them; no sign-off run
     - +7.77 (ECO's extraction, after 10 SLVT swaps)
     - not read
     - -27.67 (ECO's extraction)
     - 0
     - 0 router markers after the final stage (510 after the ECO's route)
     - 5,701 at global route
     - 38,736 at global route
   * - harq_top/base of 12-24, first sign-off run
     - 12-24 16:11
     - whole sign-off run (3,767 s at ``-j 8``) on the final database of 11:40: SIGNOFF FAIL on hold, on two pending rows with nothing under them and on the record of ``r9``; open clock slew at TT
     - +28.9 (sign-off, SS)
     - 0
     - -13.0 at FF (sign-off)
     - 0
     - 0 deck violations, 0 router markers
     - 5,740.6
     - 39,228
   * - harq_top/base of 12-24, final stage of cb72d28
     - 12-24 18:15 (GDS)
     - the final stage again on the same ECO database, with delay cells chained and timed after each (5,645 s), and the GDS; sign-off 2,603 s at ``-j 12``: hold met, clock slew at TT open
     - +28.9 (sign-off, SS)
     - 0
     - +0.1 at FF, +26.8 at SS (sign-off)
     - 0
     - 0 deck violations, 0 router markers
     - 5,740.9
     - 39,232
   * - harq_top/fp, on the placed view of harq_lane/base of 12-25
     - 12-25 14:08
     - detailed placement of the present plan (1.364:1); hold repair after the tree stopped at the buffer limit on a view without a clock tree
     - +105.0
     - 0.00
     - not repaired
     - not routed
     - not routed
     - 5,283.4
     - 36,476
   * - harq_lane/base of 12-25
     - 12-25 15:47 (GDS)
     - GDS of the RTL of 12-25 from an empty ``build/``; sign-off SIGNOFF PASS (29 checks)
     - +18.8 (sign-off, SS)
     - 0
     - +9.3 at FF, +17.8 at SS (sign-off)
     - 0
     - 0 deck violations, 0 router markers
     - 9,713.5
     - 79,390
   * - harq_top/base of 12-25, on harq_lane/base of 12-25
     - 12-25 17:30 (stopped)
     - hold repair after the tree; global route stopped after 30 extra passes and a relaxed clock rule, 8,817 overflowed cells after 3 passes on its database
     - +21.9
     - 0.00
     - +10.0
     - 8,817 (3 passes)
     - not routed
     - 5,842.4
     - 39,847
   * - harq_top/plan70, on the placed view of harq_lane/base built from commit fecaca7
     - 12-25 21:14
     - global placement of the plan with the 70.2 um spine (1.337:1); 3-pass global route 874 overflow, ``route-trial`` 5,205 after 30 passes before the tree
     - -65.9
     - -0.70
     - not repaired
     - 874 (3 passes)
     - not routed
     - 5,231.8
     - 35,885
   * - harq_lane/base built from commit fecaca7
     - 12-25 22:13 (GDS)
     - GDS of the page mends, drawn at 1.55:1; sign-off SIGNOFF PASS (29 checks)
     - +20.6 (sign-off, SS)
     - 0
     - +5.4 at FF, +21.3 at SS (sign-off)
     - 0
     - 0 deck violations, 0 router markers
     - 9,688.9
     - 79,149
   * - harq_top/base on harq_lane/base built from commit fecaca7
     - 12-25 23:00 (stopped)
     - global route of the present RTL and plan: 30 overflowed cells after 30 extra passes, at the VDD strap columns of the corridor under pool banks 2 and 3
     - +6.8
     - 0.00
     - +10.0
     - 30
     - not routed
     - 5,921.7
     - 40,764
   * - harq_top/base, the same run again from global route with M4 and M6 keeping 0.1 and 0.05 free
     - 12-26 00:00 (global route; detailed route cut by the session's end)
     - global route with no overflow after 26 extra passes; one endpoint at -34.9 ps (descriptor SRAM read data into the crossbar's lane word) after 1,597 SLVT swaps
     - -34.9
     - -0.03
     - -31.7 at the stage's end, left to the ECO
     - 0
     - not routed
     - 6,081.9
     - 42,197
   * - harq_top/base, detailed route of the same run
     - 12-26 02:34
     - detailed route, 0 router violations; extracted (route stage's OpenRCX)
     - -121.06
     - -0.80
     - -127.34 (the pool's registers clocked 237 ps late at FF)
     - 0
     - 0 router markers
     - 6,081.9
     - 42,197
   * - harq_top/base, clock repair on the routed database
     - 12-26 03:41
     - 62 clock buffers for the slow sinks of 42 clock nets over 50 ps at SS, 424 nets routed again; extracted
     - -70.01
     - not read
     - -91.59
     - 0
     - 0 router markers
     - 6,098.1
     - 42,259
   * - harq_top/base, ECO on the clock repair's database
     - 12-26 06:34
     - repair (1,932 hold buffers for 601 endpoints, 2,124 cells), 10,193 nets routed again, 326 SLVT swaps on the new wires; final stage not finished
     - +6.62 (ECO's extraction, after the swaps; -228.28 before them)
     - 0.00
     - -4.42
     - 0
     - 0 router violations
     - 6,254.7
     - 44,383
   * - harq_top/base, final stage and GDS
     - 12-26 07:34 (final), 07:40 (GDS)
     - repeaters on 11 nets and 2 delay cells each on 2 hold endpoints, routed again; partial sign-off (parasitics, slack, clocks, electrical) SIGNOFF FAIL
     - -33.0 (sign-off, SS, 15 endpoints)
     - not read
     - +1.4 (sign-off)
     - 0
     - 0 router violations
     - 6,256.3
     - 44,398
   * - harq_top/cr1, scratch: the clock repair with chains of buffers at most 40 um apart, on the route of harq_top/base above (kept as harq_top/pre32)
     - 12-26 09:57
     - 101 clock buffers (62 with one buffer a group), 10 clock nets over 50 ps at SS as before, worst 262.3 ps on net8683; not kept
     - -76.03
     - not read
     - -101.83
     - 0
     - 0 router violations
     - 6,108.4
     - 42,298
   * - harq_top/cr2, scratch: the final stage with clock buffers on clock nets and chains of repeaters, on the earlier top's SLVT database
     - 12-26 11:11
     - 20 repeaters on 11 nets (a BUFx12f on net8683) and 4 delay cells, routed again; extracted
     - -54.86 (crossbar lane words and gather FIFO entries)
     - -0.58
     - +1.39
     - 0
     - 0 router violations
     - 6,257.5
     - 44,407
   * - harq_top/cr3, scratch: the closing round on harq_top/cr2
     - 12-26 12:00
     - 127 SLVT swaps (-31.92 ps), then repair (13 resized, 1 cloned, 27 buffers of a repair_design on wire load models, 2 hold buffers), 270 nets routed again; extracted
     - -24.11 (crossbar lane words, 5 endpoints)
     - -0.04
     - +7.14
     - 0
     - 0 router violations; 10 slew misses from the repair_design buffers
     - 6,259.9
     - 44,437
   * - harq_lane/base, built again from synthesis on the packer's mend (commit 7e13435)
     - 12-26 11:16 (final), 11:23 (GDS)
     - placement +61.3, tree and hold +15.6, global route +30.0 (no overflow); detailed route 3,963 s, 0 violations, +24.42 and hold +2.68 extracted; ECO 1,979 s, 132 hold buffers; final stage's extraction
     - +24.70
     - 0.00
     - +9.57
     - 0
     - 0 router violations
     - 9,704.0
     - 79,276
   * - harq_top/base, started again on harq_lane/base of commit 7e13435 (same netlist)
     - 12-26 12:16
     - placement +102.6, tree and hold repair -34.7 (hold +9.76); global route stopped with 4 overflowed cells after 30 passes
     - -34.7
     - not read
     - +9.76
     - 4
     - not routed
     - 5,952.0 (after hold repair)
     - 40,999
   * - harq_top/base, global route again with M6 keeping no tracks free
     - 12-26 12:41
     - global route with no overflow, repair and 1,566 SLVT swaps; detailed route started
     - +41.8
     - 0.00
     - +8.96
     - 0
     - not routed
     - 6,115.3
     - 42,818
   * - harq_top/base, detailed route of the same run
     - 12-26 14:03
     - detailed route (5,268 s), 0 router violations; extracted (route stage's OpenRCX)
     - -71.87
     - -0.22
     - -69.09
     - 0
     - 0 router markers
     - 6,115.3
     - 42,818
   * - harq_top/base, clock repair on the same route
     - 12-26 15:38
     - 51 clock buffers on 36 clock nets over 50 ps at SS (3,568 s), 0 router violations; 26 nets still over 50 ps, worst 188.0 ps at the root of the crossbar's field gate 1 branch; extracted
     - -36.05
     - -0.18
     - -42.12
     - 0
     - 0 router markers
     - 6,128.7
     - 42,869
   * - harq_top/base, ECO on the clock repair's database
     - 12-26 18:57
     - ECO (12,260 s): 181 slew buffers, 47 resized cells, 125 + 301 SLVT swaps, 698 hold buffers; its route met DRT-1231, routed 44 nets around the refused pin again and ended its 15 passes with 3,491 router markers; extracted with the markers in place
     - -96.32
     - -0.92
     - -22.85
     - 0
     - 3,491 router markers
     - 6,196.7
     - 43,750
   * - harq_top/base, final stage on the ECO's database
     - 12-26 20:07
     - 40 repeater chains, 19 delay cells, the ECO's markers routed again in a new session (4,280 s): 1 router marker left; extracted; the closing round after it was stopped at the session's end
     - -141.49
     - -1.25
     - -2.91
     - 0
     - 1 router marker
     - 6,206.2
     - 43,839
   * - harq_lane/base, built again from synthesis on a new machine (commit 40c4c3d, the lane RTL of 7e13435)
     - 12-27 09:04 (final), 09:06 (GDS)
     - placement +61.3, detailed route 4,409 s, 0 violations, +24.42 and hold +2.68 extracted; ECO 2,529 s; final stage's extraction; sign-off PASS with the figures of 12-26
     - +24.70
     - 0.00
     - +9.57
     - 0
     - 0 router violations
     - 9,704.0
     - 79,276
   * - harq_top/probe, scratch: the RTL of commit 40c4c3d on views of that lane's placed database
     - 12-27 08:09
     - placement +102.4 (crossbar paths into lane word registers +162.2); hold repair stopped with RSZ-0060 on such a view; global route from the tree's database left 21 cells over after 30 passes and then stopped with GRT-0229
     - +102.4 (placement)
     - not read
     - not read
     - 21
     - not routed
     - not read
     - not read
   * - harq_top/probe in a work tree of commit 90ebdf4, scratch: the RTL before the crossbar change on the same views
     - 12-27 08:34
     - placement +105.0 (crossbar paths into lane word registers +114.5); global route from the tree's database with no overflow; the split of slow clock nets tried on it (run record)
     - +105.0 (placement)
     - not read
     - not read
     - 0
     - not routed
     - not read
     - not read
   * - harq_top/base of 12-27, the RTL of commit 40c4c3d on harq_lane/base of 12-27
     - 12-27 09:40
     - placement +104.99; tree and hold repair +33.2, hold +10.04, on estimates
     - +33.2
     - 0.00
     - +10.04
     - not routed
     - not routed
     - 6,029.9 (after hold repair)
     - 41,673
   * - harq_top/base of 12-27, first global route (M4 keeping 0.1 free, 30 passes)
     - 12-27 10:05
     - 16 cells one track over (31 tracks: 18 on M4, 11 on M6, 2 on M2), at pool bank 2's east edge and in the corridor below it; the stage stopped
     - not read
     - not read
     - not read
     - 16
     - not routed
     - not read
     - not read
   * - harq_top/base of 12-27, second global route (M4 keeping 0.05 free, 40 passes)
     - 12-27 10:40
     - 14 cells one track over (23 tracks: 10 on M4, 5 on M2, 4 on M6, 4 on M7), all 14 reported cells horizontal, in the column at x = 238.3 um under pool bank 2; the stage stopped
     - not read
     - not read
     - not read
     - 14
     - not routed
     - not read
     - not read
   * - harq_top/base of 12-27, third global route (M2 keeping 0.2 free as well)
     - 12-27 11:11
     - 7 cells one track over (21 tracks: 13 on M4, 4 on M2, 4 on M6), six in the same column; the stage stopped
     - not read
     - not read
     - not read
     - 7
     - not routed
     - not read
     - not read
   * - harq_top/base of 12-27, fourth global route (M2 keeping 0.15 free)
     - 12-27 11:26
     - no overflow; the split of slow clock nets on the estimate put in 38 clock buffers (28 nets over 50 ps before, the two clock ports after), setup -110.31 to -15.71 on the estimate; the repair after it stopped with EST-0104
     - -15.71 (before repair)
     - not read
     - -25.05 (before repair)
     - 0
     - not routed
     - not read
     - not read
   * - harq_top/base of 12-27, fifth global route stage (the split ending on a full global route)
     - 12-27 11:48
     - the same first route and split as the fourth; the full global route after the split left 8 cells one track over below pool bank 2's south edge; the stage stopped
     - -15.71 (before repair)
     - not read
     - -25.05 (before repair)
     - 8
     - not routed
     - not read
     - not read
   * - harq_lane/base of 12-27 evening, built again from synthesis on a new machine (flow of commit 4abc8fe, the lane RTL of 7e13435)
     - 12-28 00:34 (final), 00:40 (GDS)
     - placement +61.3, tree +15.6, global route +30.0; detailed route 7,425 s beside trial tops, 0 violations, +24.42 and hold +2.68 extracted; ECO 3,665 s; every figure the same as the lane of 12-27
     - +24.70
     - 0.00
     - +9.57
     - 0
     - 0 router violations
     - 9,704.0
     - 79,276
   * - harq_top/tA2 and tB2, scratch: the RTL of commit 40c4c3d on views of the lane's tree and hold repair stage of 12-27 evening, the grid as released (A) and the new grid (B)
     - 12-27 22:23
     - placement +92.6 (A) and +104.7 (B); first global route with no overflow after 12 extra passes on both; split of slow clock nets (31 and 36 buffers); the full global route after it with no overflow; both stages then stopped with EST-0104
     - -110.43 (A), -122.82 (B), before repair
     - not read
     - -110.88 (A), -95.05 (B), before repair
     - 0
     - not routed
     - not read
     - not read
   * - harq_top/tB2 again, scratch: the split ending on the placement and global-route estimates
     - 12-27 22:52
     - global route stage through (1,539 s on 8 threads), no overflow in any route; 189 repair and 960 hold buffers, SLVT swaps
     - +45.40
     - not read
     - -1.47
     - 0
     - not routed
     - 6,157.0
     - 42,915
   * - harq_top/base of 12-27 evening, the RTL of commit 40c4c3d on harq_lane/base of 12-27 evening, the new grid (flow of commit 3d49848)
     - 12-28 01:45
     - placement +105.2 (met); tree and hold repair +33.86, hold +9.92; global route stage through in 1,514 s: first route with no overflow after 15 extra passes, 41 clock buffers split off, 194 repair and 51 hold buffers, 793 SLVT swaps; detailed route started
     - +46.91
     - 0.00
     - +1.09
     - 0
     - not routed
     - 6,156.4
     - 42,866
   * - harq_top/base of 12-27 evening, detailed route again from its global route stage (12 threads)
     - 12-28 08:23
     - detailed route 19,689 s, 15 passes: 22,362 markers after the first, 91 after the last, all in the corridor under pool bank 2; extracted setup -116.43, hold -19.53, TNS -390.91; clock repair started 08:23
     - -116.43
     - -0.391
     - -19.53
     - 0
     - 91 router markers
     - 6,156.4
     - 42,866

``harq_top/top2`` and ``harq_lane/lane2`` placed the top and the lane with
RTL of their timing rework before it was committed. The last row is the CI
run on a clean checkout of the committed RTL, and ``harq_lane/rework`` is the lane
from the reworked RTL in the work tree. ``harq_top/rework`` is the top of the
committed RTL placed against a view of ``harq_lane/rework``; with that view the
worst top path gains about 105 ps over ``harq_top/top2``, whose view came from
the slower ``harq_lane/base``.

The trial global routes count overflow in routing resources over the whole
lane. For placement alone, the figure is the share of global-placement tiles
that the placer's own congestion estimate finds over capacity. At the top that
estimate counts the lane areas as full and reports 36% of tiles, which says
nothing about routing, so it is left out.

The figures of the whole sign-off runs, as ``signoff run --record`` wrote
them, are in ``signoff.csv``.

Records
-------

.. toctree::
   :maxdepth: 1

   first_synthesis
   lane_floorplan
   lane_placed
   top_placed
   placement_threads
   lane_rework
   lane_clock_tree
   lane_r2
   lane_detailed_route
   lane_r3
   top_r2
   top_r4
   lane_r4
   top_r5
   flat_r5
   lane_r6
   top_r7
   top_r8
   top_r8_repeaters
   lane_r7
   top_r9
   top_stitch_by_branch
   lane_base_1223
   top_base_1223
   release_1_0
   round_1225
   round_1225_pages
   round_1226_top
   round_1226_m4
   round_1226_close
   round_1227
   round_1227_grid
   round_1228_route

Pictures
--------

``harq_lane_base.png`` is the placed lane of ``harq_lane/base``. The eight
bank SRAMs stand in one row along the north edge, in facing pairs with a
10 um pin channel inside each pair and 3 um between pairs. The standard cells
fill the rest of the core evenly, with a thinner patch west of the centre, and
the pins sit in three groups on the south edge.

``harq_top_base.png`` is the placed top of ``harq_top/base``. The four lanes
stand 2 x 2 around the spine, with the six spine SRAMs in a row against its
north side, west of the centre. The top's own cells fill the spine on both
sides of the SRAMs, most densely at the east end where the gather and its
FIFOs sit. The end caps are almost empty, the inputs are on the west edge and
the outputs on the east edge, and ``clk`` enters at the south channel.

``harq_top_base_9_route.png`` is the routed top of ``harq_top/base`` of
12-23 before its ECO (``PICTURE_STAGE=9_route``): the four lanes 2 x 2
around the spine, the spine's SRAMs in a row in the middle with the
top's logic on both sides, densest at the west end (input stages and
descriptor table) and the east end (gather and its FIFOs), and ``clk``
entering from the south channel.

``harq_top_base_final.png`` is the final database of ``harq_top/base`` of
12-24 after the final stage of ``cb72d28``: the four lanes 2 x 2 around
the spine, the spine's SRAMs in the middle with the top's logic on both
sides, and the routed spine between the lanes. ``harq_lane_base_final.png``
is the final database of ``harq_lane/base`` of
12-23, and ``harq_lane_r4_final.png``, ``harq_top_r5_final.png``,
``harq_lane_r6_final.png``, ``harq_top_r7_final.png`` and
``harq_top_r8_final.png`` are the final databases of ``harq_lane/r4``,
``harq_top/r5``, ``harq_lane/r6``, ``harq_top/r7`` and ``harq_top/r8``
after their ECO, drawn with ``PICTURE_STAGE=final``.

``harq_lane_base_1225_final.png`` is the final database of
``harq_lane/base`` of 12-25, the lane of the present RTL, drawn with
``PICTURE_STAGE=final`` and renamed so that release 1.0's lane keeps its
picture.

``harq_top_fp.png`` is the placed trial of the present top plan,
``harq_top/fp`` of 12-25, on the placed view of ``harq_lane/base`` of 12-25:
a spine of 62.64 um between the lanes, the spine SRAMs in a row in its
middle and the top's cells on both sides of them.

``harq_lane_base_fecaca7_final.png`` is the final database of
``harq_lane/base`` built from commit ``fecaca7``, drawn at 1.55:1 with
``PICTURE_STAGE=final`` and renamed like the one before it: the eight bank
SRAMs in one row along the north edge, the routed logic below and the port
groups on the south edge.

``harq_top_plan70_5_global_place.png`` is the trial of the plan with the
70.2 um spine, ``harq_top/plan70`` of 12-25, at global placement
(``PICTURE_STAGE=5_global_place``) on the placed view of ``harq_lane/base``
built from commit ``fecaca7``: the wider lanes, the spine SRAMs against the spine's north side
and the top's cells on both sides of them and in the corridor below.

``harq_lane_base_7e13435_final.png`` is the final database of
``harq_lane/base`` built from commit ``7e13435`` (the packer's last mend),
drawn with ``PICTURE_STAGE=final`` and renamed in the same way.

``harq_top_base_9_clock.png`` is the top of the present RTL,
``harq_top/base`` on ``harq_lane/base`` built from commit ``7e13435``,
after its clock repair stage (``PICTURE_STAGE=9_clock``, 12-26): the four
lanes 2 x 2 around the spine, the pool and allocator SRAMs in a row in the
middle of the spine, the top's logic on both sides of them, densest at the
west end (input stages, descriptor table) and the east end (gather and its
FIFOs), and ``clk`` entering from the south channel.

``harq_top_base_7_hold.png`` is the top of the RTL of commit ``40c4c3d``,
``harq_top/base`` of 12-27 on ``harq_lane/base`` of 12-27, after its tree
and hold repair (``PICTURE_STAGE=7_hold``): the four lanes 2 x 2 around the
spine, the descriptor, link and four pool SRAMs in a row against the
spine's north side with gaps of about 1 to 10 um between them, the top's
cells densest at the west end (input stages and descriptor table) and the
east end (gather and its FIFOs) and thinner in the corridor below the pool
banks, and ``clk`` entering from the south channel.

``harq_top_base_8_grt.png`` is the top of the RTL of commit ``40c4c3d``,
``harq_top/base`` of 12-27 evening on ``harq_lane/base`` of 12-27 evening
and the top's new grid, at the end of its global route stage
(``PICTURE_STAGE=8_grt``): the lanes, the spine SRAM row against the
spine's north side, the top's cells densest at the two ends of the spine
and thinner in the corridor under the pool banks.

``harq_top_base_1228_9_route.png`` is the same top after its detailed
route of 12-28 (``9_route.odb``, 91 router markers left under pool bank
2), drawn by ``scripts/picture.tcl`` with ``PICTURE_STAGE=9_route`` and
shrunk by ``scripts/shrink_png.py`` to a new name: the spine's wires
between the four lanes, its east-west wires densest along the middle of the
spine, and the two clock ports' nets from the south edge.

All are drawn by ``make LEVEL=... RUN=... picture`` without the supply nets.
