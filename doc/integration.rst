Eulachon-HARQ integration notes
===============================

Eulachon-HARQ is a hard block of 430.272 x 332.64 um (run ``harq_top/r8``) that sits between the rate
dematcher and the LDPC decoder. It takes codeblocks on four input channels in
the core clock domain and returns them on four output channels in the decoder
clock domain. The ports and their behaviour are given in the interface
description, and the reasons for the figures below in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Drives
   * - ``clk``
     - 909 ps (1.1 GHz), 10 ns in shift mode
     - south edge
     - the four lanes, the tables, the pool and the input side
   * - ``ldpc_clk``
     - 833 ps (1.2 GHz), 10 ns in shift mode
     - east edge
     - the read side of the output FIFOs and the output registers

The two clocks are asynchronous, and every path between them goes through
the block's own synchronizers and Gray-coded FIFO pointers. Both clocks have
their own trees inside the block. The port budgets below count from the mean
clock arrival at the block's port registers, which the hand-off timing view
states. The dematcher flops that drive ``in_`` and the decoder flops that
receive ``out_`` must be clocked at that arrival, within the chip's own skew
budget.

Resets
------

``rst_n`` and ``ldpc_rst_n`` are active low and may be asserted at any time.
They are released through two-flop synchronizers in their own domain. Both
clocks must run while a reset is low, and ``rst_n`` must stay low for at
least three ``ldpc_clk`` cycles, because the core reset also resets the FIFO
pointers on the ``ldpc_clk`` side.

After ``rst_n`` rises, ``in_ready`` stays low for about 150 cycles while the
descriptor table and the free lists are rebuilt. Every stored codeblock is
lost, and a codeblock cut short at ``out_`` is padded with zero LLRs to its
full length. ``ldpc_rst_n`` resets only the output side. The rest of a
codeblock already started at ``out_`` is dropped, and output resumes at the
next first beat. Either reset can be used alone.

Port timing
-----------

The budget is the part of the cycle left to the block after the external
delay and the setup uncertainty of 3%. Hold uncertainty is 8 ps, and the
minimum external delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Budget inside the block
   * - ``in_valid``, ``in_llr``, ``in_tag``
     - ``clk``
     - 360 ps input
     - 522 ps
   * - ``in_ready``
     - ``clk``
     - 360 ps output
     - 522 ps
   * - ``out_valid``, ``out_llr``
     - ``ldpc_clk``
     - 375 ps output
     - 433 ps
   * - ``out_ready``
     - ``ldpc_clk``
     - 375 ps input
     - 433 ps
   * - ``status_*``
     - ``clk``
     - 455 ps output
     - 427 ps

Every port is registered inside the block, so each budget covers one
register and the wire to the pin. Inputs are timed with a ``BUFx2_ASAP7_75t_L``
driver and outputs with a 10 fF load.

What the block expects of its neighbours
----------------------------------------

The dematcher:

* holds a beat and its tag steady while ``in_valid`` is high and ``in_ready``
  is low;
* sends exactly 4 x groups data beats after each header, the last one
  flagged, with the last group padded to 32 LLRs;
* sends a release only after the decoder has passed the codeblock, and a
  steering change only between codeblocks of that channel;
* keeps a retransmission on the channel steered to its home lane when full
  throughput is needed, because a cross-channel retransmission waits for that
  lane.

The decoder:

* takes a beat on every ``ldpc_clk`` edge where ``out_valid`` and
  ``out_ready`` are high, and may hold ``out_ready`` low for any time;
* takes each output channel as the codeblocks of the input channel with the
  same number, in arrival order;
* accepts a codeblock of zero LLRs, or the cut end of one, after a core reset.

Scan
----

The block has 40 scan chains. Chains 8l to 8l + 7 run through lane l, and
chains 32 to 39 through the top's own flops. Each chain holds at most about
1,000 muxed-D flops with inverting outputs, so a pattern comes out inverted
once per flop. No chain mixes the two clocks. In mode ``func`` both
``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` both are 1, both
clocks run at 10 ns, the clock gates are held enabled and the reset pins reach
the flops directly. The scan pins are on the south edge beside the status
outputs.

Power
-----

The block is fed from an M8 and M9 mesh through a bump array on M9: a 40 um
square array with 16 um pads, VDD and VSS alternating, 10 x 8 bumps on the
die of run ``harq_top/r2`` (40 for each rail). The 38 SRAMs draw about
152 mW at 4 mW each, and the cell power is added from the workload activity.
The static IR drop limit of 3% is spent inside the block, 2.0% in the top
grid and 1.0% in each lane, so the chip must deliver the nominal supply at
the bumps.

Routing
-------

Block signals use M1 to M7 and its power uses M8 and M9, so chip signals must
route around the block. Inputs are on the west edge, outputs and ``ldpc_clk``
on the east edge, and ``clk``, the status outputs and scan on the south edge.

Hand-off views
--------------

The block is handed over as GDS, LEF abstract, Liberty timing view, netlist,
SPEF and SDC for both modes, built by ``make`` from this repository.
