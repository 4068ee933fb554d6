Eulachon-HARQ interface
=======================

The block takes codeblocks on four input channels from the rate dematcher and
returns the combined LLRs on four output channels to the LDPC decoder. Output
channel ``c`` carries the codeblocks that entered on input channel ``c``, in
their order of arrival. Input channels and the status run on ``clk``, the
output channels on ``ldpc_clk``. The two clocks may run at any ratio, and
``ldpc_clk`` may stop while the core runs. Throughput and latency in
nanoseconds are given for the periods in Ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ldpc_clk``
     - in
     - 1
     -
     - decoder clock, 833 ps
   * - ``ldpc_rst_n``
     - in
     - 1
     - async
     - decoder-side reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 4
     - clk
     - one bit per channel
   * - ``in_llr``
     - in
     - 192
     - clk
     - channel c at bits 48c+47 to 48c, LLR i of the beat at bits 48c+6i+5
       to 48c+6i, 6-bit two's complement
   * - ``in_tag``
     - in
     - 64
     - clk
     - channel c at bits 16c+15 to 16c
   * - ``out_valid``, ``out_ready``
     - out, in
     - 4
     - ldpc_clk
     - one bit per channel
   * - ``out_llr``
     - out
     - 224
     - ldpc_clk
     - channel c at bits 56c+55 to 56c, LLR i at bits 56c+7i+6 to 56c+7i,
       7-bit two's complement
   * - ``status_pool_free``
     - out
     - 5
     - clk
     - free pages in the overflow pool, 0 to 16
   * - ``status_pool_low``
     - out
     - 1
     - clk
     - ``status_pool_free`` is below the pool-low threshold
   * - ``status_overflow``
     - out
     - 1
     - clk
     - a codeblock could not be stored; held until cleared
   * - ``status_error``
     - out
     - 1
     - clk
     - an error was counted; held until cleared
   * - ``status_error_count``
     - out
     - 4
     - clk
     - errors counted, saturating at 15
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - both 0 in mode ``func``, both 1 in mode ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     -
     - chains 8l to 8l+7 run through lane l, chains 32 to 39 through the
       top's own flops

A transfer takes place on a rising edge of the channel's clock where valid and
ready are both high.

Tag and beats
-------------

.. list-table::
   :header-rows: 1

   * - Tag bits
     - Field
   * - 15 to 14
     - kind: 0 data, 1 header, 2 configuration, 3 reserved
   * - 13
     - last data beat of a codeblock
   * - 12 to 0
     - not used

A codeblock on a channel is a header beat followed by exactly ``4 x groups``
data beats, the last with tag bit 13 set. Framing follows the header's length:
inside a codeblock every beat is taken as data, whatever its kind. Between
codeblocks a channel can also carry configuration beats.

.. list-table::
   :header-rows: 1

   * - Header payload bits (``in_llr`` of the channel)
     - Field
   * - 6 to 0
     - codeblock id
   * - 7
     - new-data indicator: 1 for a first transmission, 0 for a retransmission
   * - 17 to 8
     - length in groups, 1 to 1023
   * - 47 to 18
     - not used

Payload and tag bits that no field or configuration argument names are
ignored, and so is tag bit 13 outside a codeblock.

The rate dematcher pads the last group with zero LLRs, so every group holds 32
LLRs. The output of a codeblock has as many beats as its input.

Configuration
-------------

A configuration beat carries an opcode in payload bits 3 to 0 and an argument
from bit 8 up.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Argument
     - Action
   * - 1, steer
     - bits 9 to 8: lane
     - first transmissions of this channel go to that lane (reset value: lane c
       for channel c)
   * - 2, pool low
     - bits 12 to 8: threshold, 0 to 16
     - ``status_pool_low`` is 1 while ``status_pool_free`` is below it (reset
       value 4). One threshold serves the block. Pool-low beats of one channel
       take effect in their order, those of different channels in a free
       order.
   * - 3, release
     - bits 14 to 8: codeblock id
     - the decoder has passed the codeblock: its descriptor is invalidated and
       its pages return to the free lists
   * - 4, clear
     - none
     - ``status_overflow``, ``status_error`` and ``status_error_count`` return
       to 0

Any other opcode is counted as an error and has no other effect.

Combining
---------

A first transmission (new-data indicator 1) is sent out unchanged and stored.
A retransmission is combined with the stored copy when that copy is valid and
has the same length in groups: each output LLR is the sum of the new and the
stored LLR, saturated to -63 and 63, and the sum is stored as the new copy.
Otherwise the retransmission is sent out unchanged, counted as an error and
stored as a first transmission. A header for a codeblock id whose earlier
header or release is still being processed waits until it is done.

When neither the lane nor the pool has a free page for a codeblock (a lane's
two spare pages count as its free pages), the block still sends every output
beat, stops storing that codeblock, raises ``status_overflow`` and leaves the
codeblock invalid. A later retransmission of it is sent uncombined and counted
as an error. A lane that has found no free page does not wait for one: a page
that comes back to a free list (from a walk, or from the old copy of a
combine) saves the codeblock only if it reaches the lane before the codeblock
needs it, which takes about 7 core cycles. That holds for the codeblock in
progress and one whose header is due. Each later codeblock of the lane asks
for its pages afresh, so one that follows an overflowed codeblock is stored
when a page has come back by then.

Order
-----

Within one channel codeblocks leave in their order of arrival. Between
channels the order is free. Headers and releases of one codeblock id are
served in the order in which the ports took them, on any channels, and each
waits until the one before it is done. Two taken in the same cycle are served
one after the other in a free order.

Reset
-----

``rst_n`` resets the core. While it is low and for at most 150 cycles after it
rises (the descriptor valid bits are cleared and the free lists rebuilt),
``in_ready`` is low. During the core reset and the init after it the status
outputs are not valid. They are valid, with ``status_pool_free`` at 16, once
``in_ready`` rises. Stored codeblocks are lost. The core reset also resets the
output FIFO pointers. A codeblock that was cut short at ``out_`` is padded with
zero LLRs to its full length, so that the decoder keeps its framing, and the
codeblocks still inside the block are lost. A codeblock whose first beat is
already offered at ``out_`` (``out_valid`` high) when ``rst_n`` is asserted
counts as started, and is padded too. The beat offered at ``out_`` when
``rst_n`` is asserted keeps its value until it is taken, and the rest of its
codeblock is zero.

``ldpc_rst_n`` resets only the decoder-side output state. While it is low
``out_valid`` is low. Afterwards the rest of a codeblock already started at
``out_`` is dropped (here a codeblock has started once its first beat has been
taken, and one whose first beat was only offered comes out whole afterwards)
and output resumes at the next first beat of a codeblock, so what comes out
does not depend on how full the FIFO was. Storage carries on during a
decoder-side reset, and the lanes wait on a full FIFO as usual.

Each reset pulls its ready or valid output low as soon as it is asserted,
through the reset synchronizer's asynchronous clear and a gate at the port.
The layout flow does not time that path, because OpenSTA leaves clear arcs
untimed, so a clock edge that comes sooner after the assertion than the
path's delay (about 0.2 ns in the synthesized netlist) can still see the
output high.

Latency and throughput
----------------------

Without contention, a data beat is written into its output FIFO at most 9
``clk`` cycles after it is accepted, and the first combined beat of a codeblock
at most 16 cycles after its header is accepted. Without contention means that
no other channel is active and ``out_ready`` is high. A channel's own earlier
codeblocks are no contention, but a retransmission that waits at the busy bit
for the write-back of its own id is. The clock crossing adds at most 5
``ldpc_clk`` periods with ``out_ready`` high. With all four channels busy
with back-to-back 2,048-LLR codeblocks, half of them retransmissions, each on
a channel steered to its home lane, the block passes at least 30.4 LLRs per
core cycle.
