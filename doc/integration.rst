Eulachon-HARQ integration notes
===============================

Eulachon-HARQ is one hard block (``harq_top``, 437.292 x 327.24 um in the
present plan, trial run ``harq_top/plan70``; release 1.0 was 430.488 x
332.64 um) between the rate dematcher and the LDPC decoder. Four copies of
the lane partition (``harq_lane``, 197.64 x 127.98 um in ``harq_lane/base``
built from commit ``fecaca7``; release 1.0's was 194.832 x 130.68 um) are
placed in it as hard macros, two on each side of a spine that holds the
descriptor table, the link table and the four pool banks. A lane has its eight
bank SRAMs along the edge away from the spine and its 501 signal pins on M5
along the edge that faces it. The ports are specified in the interface
description, and the block is not signed off yet (see Status in the read-me).

The top is built on a view of the routed lane, which ``make view`` writes into
``build/harq_lane/RUN/view/``: an abstract that blocks every layer up to M6
over the lane, and a Liberty model for each of SS, TT and FF on the lane's
extracted wires with propagated clocks, whose inputs carry the port buffer's
slew limit. ``harq_top/r9`` is built on the lane of ``harq_lane/r6``.

Integrating the block
---------------------

Clocks
~~~~~~

+--------------+----------------+----------------+------------+------------------------------------------+
| Clock        | Period         | Uncertainty    | Pin        | Drives                                   |
+==============+================+================+============+==========================================+
| ``clk``      | 909 ps, 10 ns  | setup 27.3 ps, | south edge | the lanes, the tables, the pool and the  |
|              | in shift       | hold 8 ps      |            | input side                               |
+--------------+----------------+----------------+------------+------------------------------------------+
| ``ldpc_clk`` | 833 ps, 10 ns  | setup 25 ps,   | east edge  | the read side of the output FIFOs and    |
|              | in shift       | hold 8 ps      |            | the output registers (east cap)          |
+--------------+----------------+----------------+------------+------------------------------------------+

The clocks are asynchronous, and every path between them goes through two-flop
synchronizers and Gray-coded FIFO pointers, bounded to 833 ps. The ``clk`` root
sits at the centre of the spine. Each lane has its own tree, and its view
carries that tree's insertion delay as its clock tree path. The top's tree
reaches each lane clock pin earlier by that amount, so that lane and top
registers see the same edge. Its tree step feeds each lane pin from a tap on
the register tree through a ``BUFx12f`` beside the pin, and adds delay buffers
until the pin's arrival plus the view's mean insertion delay meets the mean
arrival of the top's registers. At SS on extracted wires:

* The lane's registers sit 216.9 to 245.0 ps after its clock port, mean 229.2
  ps (``harq_lane/r6``), and 221.6 to 259.2 ps, mean 232.8 ps
  (``harq_lane/r7``).
* The top reached the lane clock pins at 204.8 to 216.2 ps and its free
  registers at a mean of 425.7 ps (``harq_top/r8``).
* The top's registers sit at 374.2 to 520.0 ps around a mean of 422.6 ps
  (``harq_top/r9``). Timed flat with ``harq_lane/r6``, the register paths
  across the lane boundary see -111.5 to +11.1 ps of skew, and setup misses by
  20.8 ps on 9 endpoints from late pool registers into lanes 1 and 2.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, so they are
not charged the tree. The dematcher's flops that drive ``in_`` and the
decoder's flops that receive ``out_`` must be clocked at that arrival (422.6 ps
at SS for ``clk`` in ``harq_top/r9``), within the chip's own skew budget. A
budget is the period less the external delay and the setup uncertainty. The
minimum external delay is 0, inputs are driven by a ``BUFx2_ASAP7_75t_L`` and
outputs carry 10 fF.

+----------------------------------------------------------------+--------------+----------------+---------------------+
| Ports                                                          | Clock        | External delay | Budget in the block |
+================================================================+==============+================+=====================+
| ``in_valid``, ``in_llr``, ``in_tag`` (in), ``in_ready`` (out)  | ``clk``      | 360 ps         | 522 ps              |
+----------------------------------------------------------------+--------------+----------------+---------------------+
| ``out_valid``, ``out_llr`` (out), ``out_ready`` (in)           | ``ldpc_clk`` | 375 ps         | 433 ps              |
+----------------------------------------------------------------+--------------+----------------+---------------------+
| ``status_*`` (out)                                             | ``clk``      | 455 ps         | 427 ps              |
+----------------------------------------------------------------+--------------+----------------+---------------------+

Every port is registered inside the block, so each budget covers one register
and the wire to the pin. Every lane port is registered both in the lane and in
the top, so the top's share and the lane's share add to one period less the
setup uncertainty, 909 - 27 = 882 ps. The lane's constraints give the top's
share as external delay. In shift mode every port of either level leaves 4,000
ps outside.

+------------+-------------+--------------+----------------------------------------------------------------+
| Lane ports | Top's share | Lane's share | Top's share is made of                                         |
+============+=============+==============+================================================================+
| inputs     | 450 ps      | 432 ps       | clock-to-output (about 60 ps), up to 300 um of buffered wire   |
|            |             |              | from the spine (about 240 ps), 150 ps for hold buffers         |
+------------+-------------+--------------+----------------------------------------------------------------+
| outputs    | 500 ps      | 382 ps       | the wire back to the spine (240 ps), the gather or allocator   |
|            |             |              | select logic with setup (260 ps)                               |
+------------+-------------+--------------+----------------------------------------------------------------+

Resets
~~~~~~

``rst_n`` and ``ldpc_rst_n`` are active low and may be asserted at any time,
each without the other. Each is asserted asynchronously and released through a
two-flop synchronizer in its own domain, and the logic behind it resets
synchronously. The core reset reaches the top's units and every lane through
one register stage, so all leave reset on the same edge. It is also
synchronized into ``ldpc_clk`` to reset the output FIFO pointers, so it reaches
the output side only while ``ldpc_clk`` runs.

After ``rst_n`` rises, ``in_ready`` stays low for at most 150 cycles while the
descriptor table and free lists are rebuilt. Stored codeblocks are lost, and a
codeblock cut short at ``out_`` is padded with zero LLRs to its full length.
``ldpc_rst_n`` resets only the output side. While it is low ``out_valid`` is
low. Afterwards the rest of a codeblock already started at ``out_`` is dropped,
and output resumes at the next first beat. Storage goes on meanwhile. The
testbench asserts each reset alone in mid-traffic (``rst_n`` for 3, 4 and 20
cycles, once with ``ldpc_clk`` stopped, and ``ldpc_rst_n`` for 3 and 6), at
times spread over the clock period and with beats waiting at the ports, and
expects ``in_ready`` or ``out_valid`` low from the first clock edge after the
reset is asserted.

Scan
~~~~

The block has 40 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 8l to
8l + 7 run through lane l, chains 32 to 38 through the top's ``clk`` flops and
chain 39 through its ``ldpc_clk`` flops. A chain holds at most 1,000 flops. The
lane has 8 chains of 840 to 844 flops (``harq_lane/r7``), and the top 7 of 914
to 919 and one of 364 (``harq_top/r9``). The ``SDFH`` scan flops have only a QN
output, so a pattern is inverted once per flop.

In mode ``func`` ``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` both
are 1, both clocks run at 10 ns, the clock gates are held enabled and the reset
pins reach the flops past their synchronizers. In functional mode the scan
ports leave 91 ps outside, with bit 39 timed against ``ldpc_clk``. ``scan_in``
is on the west edge, ``scan_out`` on the east edge, and ``scan_en`` and
``scan_mode`` on the south edge.

Power
~~~~~

A lane has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6,
written in the view in pieces of at most 5.4 um because the IR-drop solver
draws a block's current at the middle of each pin shape. The top adds M7 straps
down to the lanes' pins and an M8 and M9 mesh that carries its supply pins. It
is fed from a bump array over M9 at a 40 um pitch, with 16 um pads and VDD and
VSS alternating (10 x 8 bumps on the die of ``harq_top/r2``).

The static IR-drop limit of 3% (18.9 mV at 0.63 V) is spent inside the block,
1.0% in each lane and 2.0% in the top grid, because the drops of the two levels
add. The chip must therefore deliver the nominal supply at the bumps. The check
takes each SRAM at 4 mW (152 mW for all 38) and loads each lane with the power
of its own run. The lane read 0.81% (``harq_lane/r7``) and the top 1.80% on VDD
and 1.30% on VSS with the lanes loaded (``harq_top/r8``).

Spare cells
~~~~~~~~~~~

The lane carries four clusters of spare cells and the top six. A cluster
(``spare_N_*``) of four ``NAND2x1``, four ``NOR2x1``, four ``INVx2``, two
``AOI22x1``, two ``BUFx2`` and two ``DFFHQNx1`` with a tie-low cell of its own
is placed beside the flop nearest its spot before the clock tree. The inputs
are tied low and the gates are ``dont_touch``. The flops hang on tree leaves of
the core clock, off the scan chains.

Routing
~~~~~~~

Signals use M1 to M6 in a lane and M1 to M7 in the top, routed from M2 with
clock nets from M4. M8 and M9 carry only power, so chip signals must route
around the block. The top crosses the lanes on M7 only. Inputs are on the west
edge, and outputs, ``ldpc_clk`` and ``ldpc_rst_n`` on the east edge, both
beside the spine. ``clk``, ``rst_n`` and the status outputs leave through the
channel between the south lanes.

Hand-off views
~~~~~~~~~~~~~~

``make handoff RUN=top_run LANE_RUN=lane_run`` writes both levels into
``build/handoff/LEVEL_RUN/``, and ``handoff-level`` writes the level that
``LEVEL`` and ``RUN`` name. They never start a rebuild, and stop when the final
database or a newer GDS is missing, when the lane's views were written from
another database or other settings, or when they are not the ones that the
top's stamps record. The top's abstract and models are written from its final
database, and each SDC is read back in ``sta``.

+----------------------------------------------+--------------------------------------------------------------------------------------+
| File                                         | Contents                                                                             |
+==============================================+======================================================================================+
| ``LEVEL.gds``                                | the run's ``final.gds``, SRAMs as black boxes since the kit has no layout for them   |
+----------------------------------------------+--------------------------------------------------------------------------------------+
| ``LEVEL.lef``, ``LEVEL_SS.lib`` (and TT, FF) | abstract and timing model per corner, for the lane the ones that the top was built   |
|                                              | on                                                                                   |
+----------------------------------------------+--------------------------------------------------------------------------------------+
| ``LEVEL.v``, ``LEVEL_power.v``               | routed netlist without and with supply pins, without fillers, decaps and taps        |
+----------------------------------------------+--------------------------------------------------------------------------------------+
| ``LEVEL_SS.spef`` (and TT, FF)               | one OpenRCX extraction with the kit's single rules model, under each corner's name   |
+----------------------------------------------+--------------------------------------------------------------------------------------+
| ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``      | constraints resolved on extracted wires, port budgets on reference registers         |
+----------------------------------------------+--------------------------------------------------------------------------------------+
| ``manifest.txt``, ``logs/``                  | size, SHA-256 and source of each file, the database hash and flow commit, the logs   |
+----------------------------------------------+--------------------------------------------------------------------------------------+

Run ``harq_top/r8`` can't be handed off on the present views of
``harq_lane/r6``, because they were written again with the input slew limit.

Adopting the flow
-----------------

Both levels run the same stage scripts. A level brings its configuration
(``flow/config/LEVEL.tcl``), its plan of outline, macros and pins
(``flow/plan/LEVEL.tcl``), its constraints per mode and its locked limits
(``signoff/LEVEL.limits.toml``). A new block also edits the level names in the
Makefile's view, fit and hand-off rules and the setup's level and macro lists.

Make targets
~~~~~~~~~~~~

Each target builds the ones before it, into ``build/LEVEL/RUN/``.

#. ``make tech`` writes the technology setup, ``build/tech/tech.tcl``.
#. ``synth`` maps the RTL with Yosys (``1_synth.v``), and ``scan`` swaps every
   flop for its scan twin (``2_scan.odb``).
#. ``floorplan`` runs the plan, taps and grid (``3_floorplan.odb``,
   ``4_pdn.odb``).
#. ``global-place`` places and stitches the chains (``5_global_place.odb``),
   and ``place`` buffers the ports, repairs and legalizes (``6_place.odb``).
#. ``cts`` adds the spares, builds the tree and repairs hold (``7_hold.odb``).
#. ``grt`` routes globally and repairs (``8_grt.odb``), and ``route`` routes in
   detail and extracts (``9_route.odb``).
#. ``eco`` repairs on the extracted wires and routes the changed nets
   (``final.odb``), and ``gds`` streams the final DEF (``final.gds``).
#. ``make view LANE_RUN=lane_run`` writes the lane's view for the top, which
   the top's make also does when it is missing.
#. ``make signoff`` builds both levels to GDS, signs off both and runs the own
   checks.

A stage runs again only when its inputs change. Its stamp holds the hash of
each input file and the settings that it reads, tool versions included.

Technology setup
~~~~~~~~~~~~~~~~

``flow/tech/make_tech.tcl`` reads the installed ASAP7 kit and writes
``build/tech/tech.tcl``. It only removes cells or tightens limits. It holds:

* The Liberty files of SS, TT and FF for LVT, RVT and SLVT (LVT at SS for
  synthesis), the LEF files, and the scan map from each ``DFFHQNx`` to the
  ``SDFHx`` of the same drive and Vt.
* The don't-use lists, which are the kit's ``x1p`` and ``xp`` cells, the clock
  gates and every flop without a scan twin, and for synthesis the scan flops
  too, while ``DFFASRHQNx1`` is left to the reset synchronizers.
* The Vt classes and the SLVT cap of 25%, which placement and global route hold
  by returning the SLVT cells with the most slack to LVT.
* The clock buffers ``BUFx4``, ``BUFx8`` and ``BUFx12f`` (root), the clock gate
  ``ICGx1`` (RVT), the ties ``TIEHIx1`` and ``TIELOx1``, the tap cell (placed
  every 25 um), ``BUFx2`` as port and hold buffer, and the fillers and decaps
  of every Vt.
* The layer limits, signals from M1 and routing from M2 up to the level's top
  layer, clocks from M4, and power on M8 and M9.
* Unit R per layer from the kit's extraction rules and unit C from the kit's RC
  table (M8 and M9 take M7's C), and the fit below where there is one.

It is written again when the script, the fit, the limits or the kit changes,
and a new fit reruns every stage after synthesis.

Fitted wire RC
~~~~~~~~~~~~~~

The pre-route estimate takes unit R and C per layer fitted to OpenRCX on the
routed ``harq_lane/r6`` and ``harq_top/r8`` (``flow/tech/layer_rc_fit.tcl``),
and a wire RC of each level from Steiner length by direction.

+-------------+-----------+-----------+-----------+-----------+-----------+-----------+
| Unit        | M2        | M3        | M4        | M5        | M6        | M7        |
+=============+===========+===========+===========+===========+===========+===========+
| R (kohm/um) | 0.029708  | 0.0312808 | 0.0180262 | 0.0189877 | 0.0118718 | 0.0125028 |
+-------------+-----------+-----------+-----------+-----------+-----------+-----------+
| C (fF/um)   | 0.171631  | 0.155885  | 0.195843  | 0.15078   | 0.207032  | 0.186102  |
+-------------+-----------+-----------+-----------+-----------+-----------+-----------+

On ``harq_lane/r6`` the kit's values fell short of OpenRCX by 8% in C and 18%
in R (medians over nets of 20 um and more), and 1% and 4% with the fit, which
left none of its 1,000 worst endpoints beyond 5% of the period (18 before). The
fitted estimate still puts the clock later than OpenRCX does, so
``flow/tech/clock_arrival_fit.tcl`` holds the ratio of extracted to estimated
mean arrival for the top's tree step, 0.9073 for the registers and 0.8088 for
the lane clock pins (``harq_top/r8``).

To fit again, route both levels and run ``make fit-layer-rc RUN=top_run
LANE_RUN=lane_run``. ``scripts/fit_layer_rc.tcl`` measures each net's routed
length per layer and its vias, writes placement estimates with unit wire RC and
extracts with OpenRCX. ``scripts/fit_layer_rc.py`` then solves over both levels
and writes both fit files and a report in ``build/checks/layer_rc_fit/``
(``REFIT=0`` measures only the clock ratios). Every signal layer needs routed
wire. The fit is committed with the runs that made it.

Stage margins
~~~~~~~~~~~~~

Each stage before the ECO must leave enough setup slack at SS for the stages
after it, so that the ECO has only a few picoseconds to recover. The margins
are derived in the specification, section Stage margins, from the slack that
each step lost on the runs with the fitted estimates. Working back from
detailed route, a margin is the next one plus the loss in between, rounded up
to 5 ps.

+-------------------------+----------------------------------------------+----------------------------------------------+
| Margin                  | Lane, from ``harq_lane/r7``                  | Top, from ``harq_top/r9``                    |
+=========================+==============================================+==============================================+
| ``stage_margin(grt)``   | 20 ps (17.2 ps lost to detailed route)       | 45 ps (41.0 ps lost to detailed route)       |
+-------------------------+----------------------------------------------+----------------------------------------------+
| ``stage_margin(cts)``   | 40 ps (20 + 17.1 ps lost to global route)    | 80 ps (45 + 33.5 ps lost to global route)    |
+-------------------------+----------------------------------------------+----------------------------------------------+
| ``stage_margin(place)`` | 95 ps (40 + 53.2 ps lost to the tree and     | 105 ps, placement's own slack, since the     |
|                         | hold repair)                                 | tree's loss can't be bought back there       |
+-------------------------+----------------------------------------------+----------------------------------------------+

On ``harq_top/r9`` the tree cost the top 95 ps on input ports and hold-buffered
paths. Placement can't buy that back, so the recovery is left to the SLVT swaps
of global route, which see the built tree. Each margin is checked at the end of
its stage, and ``record`` writes a miss to the run's ``margins.txt`` instead of
failing. The runs ``harq_lane/base`` and ``harq_top/base`` (12-23, built
again on 12-24) were the first with these margins: the lane left placement
at +59.0 ps (95 ps, missed), the tree at +26.5 ps (40 ps, missed) and
global route at +17.4 ps (20 ps, missed), and its ECO needed one SLVT swap;
the top left placement at +105.2 ps (met), the tree at +18.8 ps (80 ps,
missed) and global route at +45.9 ps (met). Run records "Lane from a clean
checkout" and "Top from a clean checkout" have the figures.

Per-level settings
~~~~~~~~~~~~~~~~~~

Every stage sources the technology setup and then the level's configuration.
Names after the first in a row belong to the same array. An empty cell means
that the level does not set the value, and unset means that the stage falls
back to the value in parentheses.

+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| Setting                            | Stage        | Unit    | harq_lane         | harq_top          | Meaning                                            |
+====================================+==============+=========+===================+===================+====================================================+
| ``design(top)``, ``signal_top``    | every stage  | module, | harq_lane, M6     | harq_top, M7      | module that the level builds, highest signal layer |
|                                    |              | layer   |                   |                   | (from the technology setup)                        |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``place(threads)``,                | every stage, | threads | 4 (FLOW_THREADS), | 4 (FLOW_THREADS), | threads (not a stage input), and the count pinned  |
| ``route(threads)``                 | routed       |         | 6                 | 8                 | in the routed stages so that a run repeats         |
|                                    | stages       |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``design(slew_margin)``,           | placement to | percent | 10, 10            | 10, 10            | share kept below the slew and capacitance limits   |
| ``cap_margin``                     | global route |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``design(async_inputs)``           | CI check     | port    | none              | rst_n, ldpc_rst_n | inputs allowed without an input delay              |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``design(blackboxes)``,            | synthesis    | module, | none, 909, 1      | harq_lane, 909, 1 | hardened modules kept as black boxes, period of    |
| ``synth(period_ps)``,              |              | ps,     |                   |                   | the logic mapping, module boundaries kept          |
| ``keep_hierarchy``                 |              | flag    |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``scan(first_chain)``, ``chains``, | scan         | index,  | 0, 8, 1000        | 32, 8, 1000       | first chain's port index, chains, longest chain    |
| ``max_length``                     |              | chains, |                   |                   |                                                    |
|                                    |              | flops   |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``floorplan(utilization)``,        | floorplan    | ratio   | 0.56, 1.5, 1.55   | unset, 1.4, unset | starting utilization, the specification's width    |
| ``aspect``, ``plan_aspect``        |              |         |                   |                   | over height (checked), the lane's drawn ratio      |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``floorplan(macro_layout)``        | floorplan    |         | row               |                   | one row of facing SRAM pairs, or two rows          |
|                                    |              |         |                   |                   | (MACRO_LAYOUT=pairs)                               |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``floorplan(pin_channel)``,        | floorplan    | um      | 10.0, 3.0, 8.0,   |                   | pin channel of a pair, gaps between pairs and      |
| ``pair_gap``, ``row_gap``,         |              |         | 20.0              |                   | rows, least logic height under the SRAMs           |
| ``logic_band``                     |              |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``floorplan(pin_groups)``          | floorplan    | width   | 0.02 to 0.36,     |                   | spans of the input, middle and output pin groups   |
|                                    |              |         | 0.38 to 0.62,     |                   | on the south edge                                  |
|                                    |              |         | 0.64 to 0.98      |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``floorplan(spine_height)``,       | floorplan    | um      |                   | 70.2, 9.72, 15.0, | spine height, channel between lanes, least end cap |
| ``lane_channel``,                  |              |         |                   | 14.0, 2.0, 10.0   | width, least free corridor under the spine SRAMs,  |
| ``min_cap_width``, ``corridor``,   |              |         |                   |                   | gap between them, pin channel of a pool pair       |
| ``macro_gap``, ``pool_channel``    |              |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``floorplan(die_area)``            | floorplan    | um2     |                   | 143,100           | die area that sets the top's width                 |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``floorplan(macro_halo)``,         | floorplan,   | um      | 2.0, 0.54         | 2.0, 0.54         | halo round each macro, margin from core to die     |
| ``core_margin``                    | power grid   |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``floorplan(pin_layer)``,          | floorplan    | layer,  | M5, 2             | M4, M5, 2         | pin layer of the lane, pin layers of the top's     |
| ``pin_layer_h``, ``pin_layer_v``,  |              | tracks  |                   |                   | side and south edges, least pin distance           |
| ``pin_spacing_tracks``             |              |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``floorplan(lane_view)``           | every stage  | folder  |                   | VIEW_DIR          | lane views that the top is built on                |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``pdn(pin_layers)``                | power grid   | layer   | M6                | M8, M9            | layers of the supply pins                          |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``pdn(m5_pitch)``, ``m6_pitch``,   | power grid   | um      | 5.4, 5.4          | 5.4, 5.4, 10.8    | strap pitch of M5, M6 and M7                       |
| ``m7_pitch``                       |              |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``pdn(m8_width)``, ``m8_spacing``, | power grid   | um      |                   | 1.6, 1.0, 5.2,    | M8 and M9 mesh straps, VDD and VSS alternating on  |
| ``m8_pitch``, ``m9_width``,        |              |         |                   | 1.8, 1.2, 6.0     | M9                                                 |
| ``m9_spacing``, ``m9_pitch``       |              |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``pdn(bump_pitch)``, ``bump_pad``  | bumps        | um      |                   | 40.0, 16.0        | pitch of the bump array, pad size                  |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``place(density)``, ``padding``    | placement    | ratio,  | 0.62, 1           | 0.55, 1           | target density, cell padding on each side          |
|                                    |              | sites   |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``spares(spots)``, ``cells``       | clock tree   | core,   | 4 spots           | 6 spots           | cluster spots as fractions of the core (x y),      |
|                                    |              | cells   |                   |                   | cells of a cluster                                 |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``cts(hold_margin)``               | tree to ECO  | ps      | 10                | 10                | hold repair target, over the constraints' 8 ps     |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``cts(macro_buffer)``,             | clock tree   | cell    | BUFx12f           | BUFx12f, BUFx12f  | buffer at each SRAM clock pin, and at each lane    |
| ``lane_buffer``                    |              |         |                   |                   | clock pin                                          |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``cts(detach_masters)``,           | clock tree   | module, |                   | harq_lane, 90, 12 | blocks kept off the tree builder, estimated delay  |
| ``lane_buffer_delay``,             |              | ps,     |                   |                   | of a lane's tap, feed and pin buffer, most delay   |
| ``lane_delay_limit``               |              | buffers |                   |                   | buffers a lane                                     |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``cts(gate_tolerance)``,           | clock tree   | ps      |                   | 12, 40            | offset of a gated branch before its gate moves,    |
| ``sink_slew``                      |              |         |                   |                   | largest sink slew left                             |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``groute(adjustment)``             | global route | share   | M2 0.55, M3 0.45, | M2 0.25, M3 0.25, | share of each layer's tracks kept free             |
|                                    |              |         | M4 0.3, M5 0.15,  | M4 0.1, M5 0.25,  |                                                    |
|                                    |              |         | M6 0.15           | M6 0.0, M7 0.25   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``groute(iterations)``,            | global route | passes, | 50, 0             | 30, 0             | congestion passes at most, overflow allowed        |
| ``max_overflow``                   |              | cells   |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``droute(end_iter)``               | detailed     | passes  | 9                 | 14                | last pass of the detailed router                   |
|                                    | route        |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``view(supply_piece)``             | lane view    | um      | 5.4               |                   | longest piece of a supply pin in the abstract      |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``stage_margin(place)``, ``cts``,  | placement,   | ps      | 95, 40, 20        | 105, 80, 45       | setup slack left at the stage's end, ``record`` to |
| ``grt``                            | hold repair, |         |                   |                   | log a miss                                         |
|                                    | global route |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``eco(setup_margin)``,             | ECO          | ps      | 15, 5             | 15, 5             | setup repair target, and the slack under which     |
| ``final_margin``                   |              |         |                   |                   | paths take SLVT after the ECO's route              |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``eco(slew_margin)``,              | ECO          | percent | unset (10, 10)    | 20, 20            | slew and capacitance margins of the ECO            |
| ``cap_margin``                     |              |         |                   |                   |                                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``eco(hold_guard)``                | ECO          | flag    | unset (0)         | 1                 | last SLVT swaps skip hold-critical cells           |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``eco(repeater)``, ``hold_cell``   | final        | cell    | unset             | BUFx4f, BUFx2     | repeater on a net over a limit, delay cell on a    |
|                                    |              |         |                   | (RVT)             | hold miss                                          |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``eco(repeater_span)``             | final        | um      | unset             | 40                | longest step of a repeater chain on a long net;    |
|                                    |              |         |                   |                   | a clock net takes the clock buffer                 |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``close(setup_margin)``,           | closing round| ps      | unset             | 25, 5             | paths under this setup slack take SLVT, and        |
| ``hold_margin``                    | (top)        |         |                   |                   | repair and route follow only on a miss left;       |
|                                    |              |         |                   |                   | hold repair target of that step                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``eco_fix(hold_target)``,          | final        | ps,     | unset             | 10, 4             | a hold endpoint takes delay cells in a chain,      |
| ``hold_cells``                     |              | cells   |                   |                   | timed again after each, until it reaches this      |
|                                    |              |         |                   |                   | slack or has this many cells                       |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+
| ``eco(neighbour_reach)``,          | ECO, final   | um,     | 2.0, 4, 6         | 2.0, 4, 6         | nets of at most this many pins within this reach   |
| ``neighbour_pins``,                |              | pins,   |                   |                   | of a new or moved cell in its row are routed, and a|
| ``access_retries``                 |              | routes  |                   |                   | route that finds a pin without access restarts at  |
|                                    |              |         |                   |                   | most this often                                    |
+------------------------------------+--------------+---------+-------------------+-------------------+----------------------------------------------------+

Own checks
~~~~~~~~~~

The checks never start a rebuild, fail when they can't run, and follow sign-off
in ``make signoff``. Their latest results are in the read-me.

+----------------------------------------+--------------------------------------------------------------------------------------------------+
| Target                                 | Passes when                                                                                      |
+========================================+==================================================================================================+
| ``check-floorplan``                    | utilization, aspect, macros, pin sides and chain lengths meet the plan (in CI on the lane)       |
+----------------------------------------+--------------------------------------------------------------------------------------------------+
| ``layout-figures``                     | the starting utilization is at most 56% (lane) and the SLVT share at most 25%                    |
+----------------------------------------+--------------------------------------------------------------------------------------------------+
| ``clock-tree``                         | every register and SRAM clock pin is within 5% of the period of the mean arrival, at SS and FF   |
+----------------------------------------+--------------------------------------------------------------------------------------------------+
| ``rc-correlation``                     | each of the 1,000 worst setup endpoints is estimated within 5% of the period of OpenRCX          |
+----------------------------------------+--------------------------------------------------------------------------------------------------+
| ``flat-timing``                        | the top with the lanes as netlists and SPEF meets setup and hold at SS and FF                    |
+----------------------------------------+--------------------------------------------------------------------------------------------------+
| ``scan-shift``                         | a pattern shifts through every chain of the level's netlist                                      |
+----------------------------------------+--------------------------------------------------------------------------------------------------+
| ``reset-sim``, ``reset-sim-netlist``   | no control output is unknown after either reset, in the RTL and the netlists                     |
+----------------------------------------+--------------------------------------------------------------------------------------------------+
| ``selftests``                          | every check fails on its bad inputs in ``tests/cases`` for its stated reason (in CI)             |
+----------------------------------------+--------------------------------------------------------------------------------------------------+
