Eulachon-HARQ specification
===========================

Eulachon-HARQ keeps the soft bits of uplink codeblocks between HARQ
transmissions. A beat from the rate dematcher carries 8 LLRs of one codeblock.
On a first transmission the LLRs go straight through to the LDPC decoder and
are stored. On a retransmission the stored LLRs are read back, added to the new
ones with saturation, sent to the decoder and stored again. Storage is
compressed: every group of 32 combined LLRs is Golomb-Rice coded behind a
13-bit header, and the coded groups are packed into 4-kbit pages.

Four identical lane partitions (``harq_lane``) do the coding and storage. The
top (``harq_top``) steers each codeblock to a lane, owns the descriptor table,
the page allocator and the overflow pool, and gathers the lane outputs into the
decoder's clock domain (``ldpc_clk``). The ports and their behaviour are given
in the interface description. This document gives the formats, the units and
the interfaces between them.

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 909 ps (1.1 GHz) at SS, 0.63 V, 100 C
   * - Decoder clock ``ldpc_clk``
     - 833 ps (1.2 GHz), asynchronous to ``clk``
   * - Scan shift (mode ``shift``)
     - both clocks at 10 ns
   * - Resets
     - ``rst_n`` (core) and ``ldpc_rst_n`` (decoder side), active low,
       asserted asynchronously, released through synchronizers
   * - LLRs a lane per cycle
     - 8
   * - Codeblock ids
     - 0 to 127
   * - Groups per codeblock
     - 1 to 1023 (32 LLRs each, 4 beats each)

The RTL is built for 8 LLRs a lane per cycle and for no other width. A width
of 6 to 8 was allowed once trial synthesis gave the area, and the lane came
out at 73,400 cells besides its 8 SRAMs (run ``harq_lane/r6``), about three
times its estimate. We kept 8 anyway, because at 8 the block keeps its
35.2 G LLR/s. A lane of 6 would need two group decoders instead of three
(finding F3 of the design review), which saves one decoder of 12,130 cells
(``harq_lane/r6``), but the block would fall to 26.4 G LLR/s.

LLR formats
-----------

An input LLR is 6-bit two's complement (-32 to 31). A stored LLR is a sign and
a 6-bit magnitude (0 to 63), with the sign 0 whenever the magnitude is 0. An
output LLR is 7-bit two's complement and lies in -63 to 63.

On a first transmission the output is the input, sign-extended. On a combining
retransmission the output is ``clamp(x + s, -63, 63)``, where ``x`` is the new
input LLR and ``s`` the stored one. The stored value of the new copy is the
output value in sign and magnitude form.

Code
----

The code parameter of a group comes from an accumulator A and a counter N kept
per codeblock, as in the sample-adaptive entropy coder of the CCSDS standard
for lossless multispectral and hyperspectral image compression, as presented
in the slides "Fast lossless hyperspectral compressor" (section on the
sample-adaptive coder) and "High Performance CCSDS Image Compression
Implementations on Space-Grade SRAM FPGAs" (section on the multispectral and
hyperspectral IP core).

A transmission starts with (A, N) = (0, 0) when it is stored as a first
transmission, and with the descriptor's (A, N) when it is combined. For group
``g`` with combined magnitudes ``m0`` to ``m31``:

1. ``k`` is the largest value from 0 to 5 with ``N * 2^k <= A + floor(49 * N / 128)``,
   and 0 when no value passes. With N = 0 every value passes and k is 5.
2. Each magnitude ``m`` gives a codeword. With ``q = m >> k``:

   * ``q < 5``: ``q`` one bits, a zero bit, the ``k`` low bits of ``m``
     (least significant first), and a sign bit (1 for negative) when ``m`` is
     not 0. That is ``q + 1 + k`` bits, plus one for the sign.
   * ``q >= 5``: five one bits, ``m`` in 6 bits (least significant first) and
     the sign bit, 12 bits in all.

3. The coded length ``L`` is the sum of the 32 codeword lengths (at most 384).
   When ``L > 224``, or for group 0 of every codeblock, the group is stored
   raw: k is 7 and the body is the 32 LLRs in 7 bits each, the magnitude in
   the low 6 bits and the sign in bit 6, LLR 0 first. A raw body is 224 bits.
4. After the group, ``A = A + m0 + ... + m31`` and ``N = N + 32``. When N
   reaches 256 both are halved (``A = floor(A / 2)``, ``N = 128``). Raw groups
   update A and N like coded ones.

A stored group is a 13-bit header followed by its body. The header holds k in
its low 3 bits and the body length in bits (224 for a raw group) in the upper
10. Every field is written least significant bit first, so a stored group is
at most 237 bits. A holds at most 14 bits (63 x 224 after halving, and at most
63 x 256 before), and N is always a multiple of 32 below 256.

Example: with A = 400 and N = 64, ``A + floor(49 * 64 / 128) = 424``. The test
passes for k = 2 (256) and fails for k = 3 (512), so k = 2. A magnitude of 13
(``q = 3``) gives ``1110`` then ``10`` (13 = 0b1101, low bits ``01`` least
significant first) and a sign bit, 7 bits.

Pages and streams
-----------------

The stored groups of a codeblock form one bit stream, group 0 first, with no
gap between groups. Stream bit ``s`` lies in page ``floor(s / 4096)`` of the
codeblock's page chain, in word ``(s mod 4096) / 64`` of that page, at bit
``s mod 64`` of the word. Bits past the end of the stream in the last word are
zero. A group can straddle two pages. The descriptor's coded length is the
stream length in bits, and the chain holds ``ceil(length / 4096)`` pages.

.. list-table::
   :header-rows: 1

   * - Page ids
     - Owner
     - Word ``w`` lies in
   * - ``32l`` to ``32l + 31``
     - lane ``l``
     - lane bank ``w mod 8``, address ``(page mod 32) * 8 + floor(w / 8)``
   * - 128 to 143
     - overflow pool
     - pool bank ``w mod 4``, address ``(page - 128) * 16 + floor(w / 4)``

The next page of a chain is kept in the link table, entry ``page``, bits 7 to
0. A free page's entry holds the next page of its free list. There is one free
list for each lane and one for the pool.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper
     - Macro
     - Count
     - Level
   * - Lane bank
     - ``harq_sram_256x64``
     - ``fakeram_256x64``
     - 8 per lane
     - lane
   * - Pool bank
     - ``harq_sram_256x64``
     - ``fakeram_256x64``
     - 4
     - top
   * - Link table
     - ``harq_sram_256x32``
     - ``fakeram7_256x32``
     - 1
     - top
   * - Descriptor table
     - ``harq_sram_128x64``
     - ``fakeram7_128x64``
     - 1
     - top

Every memory is single-ported: one read or one write a cycle. Read data is
valid only in the cycle after the read, so the reader registers it. Simulation
uses the project's own behavioural models of the macros, because the kit's
models OR a write into the old word and the 128x64 model is an empty stub.

Descriptor word
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 2 to 1
     - home lane
   * - 10 to 3
     - head page
   * - 28 to 11
     - coded length in bits
   * - 38 to 29
     - length in groups
   * - 52 to 39
     - A
   * - 60 to 53
     - N
   * - 63 to 61
     - transmission count (1 for a first transmission, saturating at 7)

Codeblock modes
---------------

The input stage reads the descriptor at every header and chooses the mode.

.. list-table::
   :header-rows: 1

   * - Header
     - Descriptor
     - Mode
     - Lane
     - Also
   * - new data
     - invalid
     - first
     - channel's configured lane
     -
   * - new data
     - valid
     - first
     - channel's configured lane
     - valid bit cleared, old chain walked back to the free lists
   * - retransmission
     - valid, same length
     - combine
     - home lane
     -
   * - retransmission
     - valid, other length
     - first
     - channel's configured lane
     - error counted, valid bit cleared, old chain walked back
   * - retransmission
     - invalid
     - first
     - channel's configured lane
     - error counted

A rejected retransmission therefore passes through uncombined and is stored as
a first transmission, so the next retransmission of that codeblock combines
with it. Its transmission count restarts at 1.

Interlock
---------

Headers and releases of one codeblock id are served in the order in which the
input ports accepted them, on any channels, and each waits until the one
before it is done. Two accepted at the same edge are served one after the
other in a free order. An operation is served when the descriptor table grants
its read. A read that may not be granted yet is dropped at the table, and the
channel asks again.

The busy bit of an id keeps each operation waiting until the one before it is
done. It is set when the read of a header or release is granted, and cleared
only when every operation that the header or release started is done: the
lane's descriptor write-back, the walk of the old chain, and the walk of the
new copy after an overflow. The lane writes the descriptor back only after
every word and link of the codeblock is in its SRAM, or granted by its bank for
a pool word, so a retransmission that follows reads the whole copy.

Order notes keep the order of acceptance across channels, since the table
takes waiting reads in round-robin order. A header or release waits in one of
three slots of its input stage.

.. list-table::
   :header-rows: 1

   * - Slot
     - Holds
   * - 0
     - the head of the two-entry input buffer
   * - 1
     - the second buffer entry, behind a data beat or another operation
   * - 2
     - the release register

When a port accepts a header or release, the operation notes every slot of
the other three channels that holds a waiting header or release, and in the
next cycle it keeps the notes of those with its own id. The notes move with
their operations when a buffer advances or a release enters its register, and
a note is cleared when its operation is granted. A read whose operation still
has a note is dropped. For example, channel 0 accepts "release 20" and
"release 21" while id 20 is busy with a 40-group codeblock on channel 3.
"Release 21" waits in slot 0 behind "release 20", and a header of id 21 that
channel 1 accepts later notes it and waits for it, so that the new copy
stored by that header is not invalidated by the older release.

Lane interfaces
---------------

Every lane port is registered inside the lane, valid and ready included, so no
combinational path crosses a partition edge. Lanes carry no index of their
own: the top fills in the home lane of a write-back from the port it came in
on, and a lane tells its own pages from pool pages by bit 7 of the page id.

Codeblock stream (``in_``)
  A valid/ready stream of beats. A header beat (``in_header``) starts a
  codeblock and carries ``desc_rd_combine``, ``desc_rd_id`` and
  ``desc_rd_word`` on the same cycle. In ``desc_rd_word`` the groups field is
  the header's length. For a first transmission A, N and the transmission
  count are 0, and head page and coded length are unused. For a combining one
  the word is the descriptor as read. ``in_channel`` gives the input channel.
  The 4 x groups data beats follow, the last with ``in_last``.

Descriptor write-back (``desc_``)
  One write-back per codeblock, with ``desc_wb_id`` and the descriptor word
  (home lane bits 0). After an overflow the word has valid 0, and its head page
  and coded length describe the pages of the new copy written so far, which
  the top walks back to the free lists.

Output (``out_``)
  Combined beats in input order with the channel, a first-beat flag, a
  last-beat flag and the codeblock's beat count (4 x groups) on every beat.
  These fields are defined only while ``out_valid`` is high, and the top
  reads them only then. They are not reset.

Page allocation (``page_req_``, ``page_grant_``)
  An accepted request (``page_req_valid`` and ``page_req_ready``) gets exactly
  one grant pulse later: a page id, or ``page_grant_none`` when the list was
  empty. ``page_req_pool`` 0 asks for a page of the lane's own list, 1 for a
  pool page. ``page_own_avail`` and ``page_pool_avail`` say whether those
  lists are non-empty. A lane keeps at most one request outstanding.

Page free (``page_free_``)
  A valid/ready stream of page ids. Each page goes to its owner's free list.

Link table (``page_link_``)
  A valid/ready stream of reads and writes of link entries. Each accepted
  request gets one ``page_link_resp_valid`` pulse, in request order: the
  entry's next page for a read, and the completion of the write for a write.

Pool (``pool_``)
  Two valid/ready streams of word accesses in pool pages (page 0 to 15 of the
  pool, word 0 to 63), one for writes and one for reads, so that a lane can
  read its old copy and write its new copy in the pool at full rate. Each
  stream is answered in its own request order. The lane relies on the order,
  never on the count.

  .. list-table::
     :header-rows: 1

     * - Ports
       - Use
       - Answer, without contention
     * - ``pool_req_``
       - word writes (``pool_req_write`` is always 1)
       - one ``pool_req_done`` pulse, 2 cycles after acceptance
     * - ``pool_rd_``
       - word reads
       - one ``pool_resp_valid`` pulse with ``pool_resp_rdata``,
         ``POOL_LATENCY`` (3) cycles after acceptance

  When other ports want the same bank, a read waits at most for the other
  lanes' reads of that bank, and a write as long as reads keep the bank busy.
  A write is reported complete once its bank has granted it. Every read of
  that bank granted afterwards returns the new word, so the write-back rule
  of the interlock holds with this earlier completion.

Scan (``scan_``)
  ``scan_en``, ``scan_mode`` and 8 chains. In the RTL ``scan_out`` is 0; the
  chains are stitched after placement.

Unpacker interface
------------------

The unpacker (``harq_unpacker``) reads the old copy of a combining codeblock
and delivers its LLRs a beat at a time.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``start_valid``, ``start_ready``
     - in, out
     - 1
     - start of a combining codeblock
   * - ``start_head``, ``start_groups``
     - in
     - 8, 10
     - head page and length in groups of the old copy
   * - ``beat_valid``, ``beat_ready``
     - out, in
     - 1
     - stored beat to the combiner
   * - ``beat_sign``, ``beat_mag``
     - out
     - 8, 48
     - LLR i: sign at bit i, magnitude at bits 6i+5 to 6i
   * - ``rd_valid``, ``rd_ready``, ``rd_page``, ``rd_word``
     - out, in, out, out
     - 1, 1, 8, 6
     - word read in a lane or pool page
   * - ``rd_resp_valid``, ``rd_resp_data``
     - in
     - 1, 64
     - read data, in request order
   * - ``link_valid``, ``link_ready``, ``link_page``
     - out, in, out
     - 1, 1, 8
     - link read of a page of the old chain
   * - ``link_resp_valid``, ``link_resp_next``
     - in
     - 1, 8
     - next page, in request order
   * - ``free_valid``, ``free_ready``, ``free_page``
     - out, in, out
     - 1, 1, 8
     - old page freed once its last bit has been read

The unpacker issues the link read of a page as soon as it starts reading the
page, so the next page id is known before the crossing. It frees each old page
once its last word has left the window, and the last page once the last word
of the stream is in. A page must never be freed before its link response has
come back, because the free writes the page's link entry with its free-list
successor. For every page but the last this follows from the timing: the link
read goes out with the first of at least 64 word reads, and the allocator
answers it within a few tens of cycles under full load. The link response of
the last page is dropped, so freeing it early is harmless.

Latency
-------

A beat accepted at the input port at edge E (``in_valid`` and ``in_ready``
sampled high) is written into its output FIFO at edge ``E + n``. Without
contention, as the interface description defines it, a data beat has
``n <= 9``, and the first data beat of a codeblock is written at most 16 edges
after the edge that accepted its header. The clock crossing adds at most 5
``ldpc_clk`` periods from the FIFO write to ``out_valid`` with ``out_ready``
held high.

.. list-table::
   :header-rows: 1

   * - Stage (data beat)
     - Edge
   * - top input register
     - E
   * - crossbar register
     - E + 1
   * - lane input register
     - E + 2
   * - combiner register
     - E + 3
   * - lane output register
     - E + 4
   * - gather register
     - E + 5
   * - output FIFO write
     - E + 6

A data beat does not wait inside the block, so it is written at E + 6. The
input stage sees to that for a combining codeblock, whose beats need their
stored beats. After the header it holds ``in_ready`` low until 4 edges
after the crossbar takes the header (``WAIT_LANE_PAGE`` in
``harq_input_stage``), or 5 when the stored copy starts in a pool page
(``WAIT_POOL_PAGE``), so that the first data beat meets the first stored beat
at the combiner. In a codeblock of two or more groups it also drops
``in_ready`` for 5 cycles after the fourth data beat (``PAUSE_GROUP_ONE``),
while the lane decodes group 1. The first data beat is written at E + 13
after its header, E + 14 with a pool head page, and at E + 9 in a first
transmission. "Latency recount" derives these counts.

Errors and status
-----------------

A counted error sets ``status_error`` and adds one to ``status_error_count``
(saturating at 15). These are counted: a retransmission with an invalid
descriptor or another length; a header with length 0 (dropped); a data beat
outside a codeblock (dropped); a last flag set before the final data beat or
missing on it (framing follows the header's length); a configuration beat with
an unknown opcode; a beat with the reserved tag kind outside a codeblock
(dropped). ``status_overflow`` is set when a lane overflows.

Top units
---------

Each input channel has an input stage. It registers the beat, decodes the
tag, keeps the channel's steering lane and handles headers and releases. At a
header or release it checks the busy bit of the codeblock id and its order
notes, reads the descriptor and chooses the mode from the table in "Codeblock
modes". The descriptor table has
a single port, shared by the four input stages, the lane write-backs and the
valid-bit clears. Clears take the port first, then write-backs, then header and
release reads. A header therefore holds its channel until its read is granted.
A release leaves the buffer for the channel's release register, so that the
header behind it can be read first, unless that header has the same id. A
channel offers one read at a time, the header first, and after a dropped read
it offers the other one.

The crossbar connects the four channels to the four lanes, one codeblock at a
time. A first transmission goes to the channel's steering lane and a
combining one to the home lane in its descriptor. A lane takes waiting
channels in round-robin order, and a channel whose lane is busy holds its
header. Codeblocks streaming through different lanes do not wait on each
other.

The page allocator keeps five free lists (one per lane, one for the pool)
linked through the link table, and serves the page requests, page frees and
link table requests of the lanes. It also walks chains back onto the free
lists: the old chain of a first transmission or rejected retransmission over a
valid descriptor, the chain of a released codeblock, and the new copy of an
overflowed codeblock. A walk returns about one page every 3 cycles while the
lanes also use the link table, and the testbench allows 4. A walk starts only after the valid bit of that
descriptor has been cleared in the table. The busy bit of an id clears when
the write-back and every walk that its header or release started are done.

The overflow pool has a request register for each lane's write port and for
each lane's read port, and four banks with an arbiter each over those eight
registers. A bank serves the waiting reads first, in round-robin order, and
then the writes, because a read feeds a combine that is streaming while a
write can wait in its lane's write queue. A write completes 2 cycles after it
is accepted and read data reaches the lane's register 3 cycles after, when
the bank is free. A read waits at most for the other lanes' reads of the same
bank, and a write as long as reads keep its bank busy. The read data passes no register of
the pool after the SRAM, only a select on the pool's flops, to save a cycle
on a pool head page. The pool's ready signals come from its own flops, so no
combinational path runs from one lane to another through the top. The top
does no reads of its own. A lane issues the reads of a pool head page itself
when it takes the header.

The output gather keeps, for each output channel, a queue of the lanes that
hold its next codeblocks, in arrival order. It forwards that lane's beats into
an 8-entry asynchronous FIFO (Gray-coded pointers, two-flop synchronizers)
and from there to the output register on ``ldpc_clk``. Each entry carries the
first-beat flag and the beat count that the reset rules below rely on.

The status registers, the reset synchronizers and the clock gates complete
the top.

Lane units
----------

A lane stores the codeblocks steered to it in its own 32 pages and in pool
pages that it borrows.

The unpacker serves a combining codeblock. It starts on the head page when the
header arrives, reads words into a bit window, and issues the link read of
each page when it reads the page's first word. Group headers are parsed one
group ahead so that the group decoders know where each group starts. Two or
more decoders take groups in turn, each finding up to four codeword
boundaries a cycle, and together they decode about 10 LLRs a cycle, a quarter
more than the stream needs, so bank conflicts and page crossings are made up.
Group 0 is raw, so its beats come straight from the first bank reads. An old
page is freed once its last word has been read and its link response has
come back.

The combiner adds the 8 new LLRs to the 8 stored ones with saturation, or
passes the new ones on a first transmission. Its register feeds the lane
output and the encoder.

The statistics and encoder unit computes k at the start of each group from A
and N, makes the codewords and their lengths for 8 LLRs a cycle, sums the
group's length and takes the raw decision at the group's end.

The packer holds one group of codewords, merges eight codewords a cycle by
prefix-sum offsets and shifters, and emits header and group at the running
bit pointer. It keeps two spare pages taken from the lane's own list, so that
a page crossing never waits for the allocator. When the own list is empty the
lane asks for a pool page about half a page before the crossing, or for the
head page as soon as the codeblock's header leaves the combiner. With a
header due behind a codeblock that may still cross a page, it holds a second
pool spare, since the head page is then needed a few cycles after the
crossing and a pool grant takes about 7 cycles. A pool spare goes back as
soon as an own page is free, once an own spare has come in behind it or, in
the second place, at once. The head page of a codeblock is an own page
whenever the lane holds one, except once no page could be had (below): the
head page is then the spare in the first place, which can be a pool page
with an own spare behind it.

Once the lane holds no spare, no grant is on its way and both free lists are
empty while a codeblock is being packed or its header is due, the packer
does not wait for a page at that codeblock's next page need: the step that
needs the page starts the overflow of that codeblock, unless a page that
came back meanwhile has become a spare by then. Waiting for such a page
would hold data beats that the port has already taken past their bound,
because its grant takes about 7 cycles. The mark ends with the codeblock's
last word and is not set while the lane is idle. A header due behind an
overflowing codeblock asks for its head page at once, so the next codeblock
is stored whenever a page came back about 7 cycles before its first word.
Words go to the
banks or to the pool write port through a write queue. The descriptor is
written back only when every word and link of the codeblock has been
acknowledged. A codeblock starts only once the one two before it has been
written back, so a lane holds at most two finished codeblocks waiting for
their acknowledgements.

The bank interface holds the eight bank wrappers, with an arbiter per bank
between packer writes and unpacker reads. Unpacker reads of pool pages go
straight from the unpacker into the register of the pool read port. A bank
read waits until every earlier pool read has returned, and no read is taken
from the unpacker while one waits, so the read data keeps request order.

Latency recount
---------------

The counts below are without contention, with the header or data beat
accepted at edge E, and were checked in simulation of the whole top. The
unpacker starts, and its first word read is taken, at E + 4.

.. list-table::
   :header-rows: 1

   * - Step
     - Data beat
     - Header, lane head page
     - Header, pool head page
   * - top input register
     - E
     - E
     - E
   * - descriptor read issued, mode known
     -
     - E + 1, E + 2
     - E + 1, E + 2
   * - crossbar register
     - E + 1
     - E + 2
     - E + 2
   * - lane input register
     - E + 2
     - E + 3
     - E + 3
   * - first data beat accepted at the port
     -
     - E + 7
     - E + 8
   * - combiner register, with the first stored beat
     - E + 3
     - E + 10
     - E + 11
   * - lane output register, gather register
     - E + 4, E + 5
     - E + 11, E + 12
     - E + 12, E + 13
   * - output FIFO write
     - E + 6
     - E + 13
     - E + 14
   * - bound
     - 9
     - 16
     - 16

A stored read costs 6 edges from the unpacker's start to the combiner with a
lane head page: the read request register and the pin flops of the bank
interface, the SRAM, the response register, and the raw extraction of group
0 into a beat register. Word 0 is in at E + 8 and the raw beats follow one a
cycle as the words come in. A pool head page costs one edge more. Its read
goes from the unpacker straight into the register of the lane's pool read
port, then through the pool's request and command registers and the SRAM
into the lane's response register.

Group 1 always starts at bit 237, in word 3, so its decoder is loaded at
E + 11 and takes its first step at E + 13. A coded group fills a beat
register every second step, so group 1's beats are ready at E + 16, 18, 20
and 22. Without a pause its beats would reach the combiner at E + 14 to
E + 17, up to 5 cycles early, and the data beats behind them would wait. The
pause of 5 cycles after the fourth data beat puts data beat 4 + b at the
combiner at E + 19 + b, which is no earlier than its stored beat for every
b. With a pool head page both sides move by one edge. Groups 2 and 3 go to
the other two decoders. At their longest (237 bits a group, coded) their
headers lie in words 7 and 11, and their last beats are ready exactly when
the stream needs them. Every later group gains on the stream, because the
three decoders together decode more than 8 LLRs a cycle.

A header right behind another codeblock on the same lane reaches the lane
input register in the cycle after that codeblock's last data beat is
combined, so its unpacker starts on time. The rest of the lane keeps up in
the same way:

- The packer asks for the head page of a codeblock as soon as its header
  leaves the combiner, also while the codeblock before is still packed, so a
  lane that works from the pool finds its head page waiting.
- A pool spare goes back only once an own spare has come in behind it, or
  from the second place once an own page is free, so a page crossing always
  finds a spare. With a header due behind a codeblock that may still cross
  a page, the lane holds a second pool spare, so the head page that follows
  the crossing by a few cycles is waiting too.
- With no spare, no grant on its way and both lists empty, the packer goes
  on to its next page need without waiting and overflows there, unless a
  page has become a spare by then.
- The fetcher takes the last page of the old copy from the coded length in
  the descriptor, so word reads run on across page crossings and the window
  never runs dry at a crossing.

Reads and writes have separate pool ports (finding F1 of the design review),
but they share the four pool banks. Each bank serves reads first, so with the
old and the new copy both in the pool a read never loses its turn to the
lane's own write. With turns taken between the two, the read rate of such a
combine halved in stretches, and data beats waited up to 10 cycles.

A retransmission of an id whose previous transmission has just ended waits
at the busy bit for that transmission's write-back, which reaches the table
about 20 cycles after its last data beat is accepted. That wait is
contention, and the bounds do not hold for it.

The latency run of the testbench (56,288 beats, with ``ldpc_clk`` at 100 ps
so that the FIFO write is the last ``clk`` edge before ``out_valid``) measures
at most 6 core cycles for a data beat and 14 for a first beat, and a crossing
of 3 ``ldpc_clk`` edges (bench run ``test=latency`` at commit ``b5e70bf``).
Its beats include growing combines and new data over stored copies, back to
back on one channel, with lane 0 filled to 30, 34 and 38 own pages and the
pool run out. The same run with seeds 1 to 60 gave at most 8 cycles for a
data beat and 14 for a first beat.

Throughput
----------

A workload codeblock of 2,048 LLRs has 64 groups, so it takes 256 data beats
and one header beat. A first transmission occupies its channel for 257 cycles
plus 2 cycles of ``in_ready`` low after its header. A combining retransmission
holds ``in_ready`` low for 6 cycles after its header and 5 after group 0, so
it takes about 268. With half of the codeblocks retransmitted, a channel
passes 256 beats in about 263.5 cycles, which is 97% of its peak, or 31.1
LLRs per cycle for the four channels. The workload run of the testbench
measures 30.85, above the target of 30.4 (95%). The rest is lost to
descriptor reads that wait for the table port and to the unpacker's start
after a codeblock. A combining codeblock whose stored copy starts in a pool
page takes 1 cycle more.

The next header needs no extra time, because the lane is still streaming the
previous codeblock while that header's descriptor is read. The table port
carries about three accesses per codeblock (read, write-back and sometimes a
clear), so four channels use it in about 5% of the cycles. A workload
codeblock needs about 2 pages (64 groups of about 125 bits at 3.5 bits per
LLR).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361

The lane die is 194.832 x 130.68 um (25,460.6 um2, 1.49:1, run
``harq_lane/base`` of 12-24) and the top die 430.488 x 332.64 um (143,197.5
um2, 1.29:1, run ``harq_top/base`` of 12-24, the release), as the routed
databases give them (``harq_lane/r6``: 194.724 x 130.68 um; ``harq_top/r8``:
430.272 x 332.64 um). The first plan
sized the lane from a cell estimate. At RTL freeze the sizes were corrected
to the synthesized design, and the die area of each level must now stay
within a locked goal of 25,500 um2 for the lane and 143,200 um2 for the top.
An outline of "about" 1.5:1 (lane) or 1.4:1 (top) must come within 5% of
that ratio. The released lane, at 1.49:1, was well within it, and the
released top, at 1.29:1, was not. The top's height is the two lanes and the
spine, and its width is what a die area of 143,100 um2 leaves. A spine of
62.64 um (a corridor of 18.65 um under the spine SRAMs) gave 1.36:1, but its
global route overflowed in that corridor, so the spine stays at 70.2 um and
the lane is drawn at 1.55:1 instead (``floorplan(plan_aspect)``), 3.3% from
1.5:1. The lane of ``harq_lane/base`` built from commit ``fecaca7`` is then 197.64 x 127.98 um
(25,294 um2, 55.9% starting utilization), and the top die 437.292 x
327.24 um (143,100 um2) with a core of 1.337:1, 4.5% from 1.4:1, caps of
15.61 um and a corridor of 26.23 um (trial run ``harq_top/plan70``).

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Corrected at RTL freeze
     - Built
   * - ``harq_lane``
     - about 25,000 cells, 160 x 100 um (1.6:1)
     - about 73,000 cells, about 195 x 130 um (1.5:1)
     - 73,484 cells synthesized, 194.832 x 130.68 um (``harq_lane/base``
       of 12-24; ``harq_lane/r6``: 73,400 cells, 194.724 x 130.68 um)
   * - ``harq_top``, own logic
     - about 17,000 cells, 355 x 258 um (1.38:1)
     - about 31,000 cells, about 448 x 320 um
     - 34,548 cells synthesized, 31,281 of them without buffers and ties
       (``harq_top/r7``; ``harq_top/base`` of 12-24 also synthesizes to
       34,548), 430.488 x 332.64 um (``harq_top/base`` of 12-24)

Utilization counts standard cells and macros over the core area, before
scan, clock tree and repair. The flow derives the lane outline from the
synthesized netlist at 56% and 1.5:1. In ``harq_lane/r6`` the cells take
8,379.5 um2 and the eight bank SRAMs 5,617.9 um2, so the core needs
(8,379.5 + 5,617.9) / 0.56 = 24,995 um2. Rounded up to whole pairs of sites
and rows that is a core of 193.644 x 129.6 um (55.8%), and a margin of
0.54 um on every side gives the die. The plan's 25,000 cells at about
0.13 um2 each gave (3,250 + 5,618) / 0.56 = 15,840 um2 and a lane of
160 x 100 um.

The banks stand in facing pairs, pins toward each other across a 10 um pin
channel, in one row along the north edge, away from the spine. On the
plan's 160 um edge a row of eight took 133.8 um and left channels under
6 um for the 278 pins of a facing pair, so the first lane floorplans were
placed and globally routed both with one row and with two rows of two
pairs (finding R8 of the design review). On the larger lane of run
``harq_lane/rework`` (74,998 synthesized cells, core 194.8 x 130.1 um) the
single row leaves 10 um channels, and the comparison chose it: after global
placement the single row had -338 ps and 5 overflows against -371 ps and
none for two rows, with 12% less wire. The unpacker is placed toward the
inputs, the packer toward the outputs, and the combiner and encoder along
the port edge.

All 501 lane signal pins are on M5 along the long edge that faces the spine.
Inputs are at the west end, outputs at the east end, and the page and pool
ports in the middle. At 197.6 um that is one pin every 0.39 um, or about
eight M5 tracks per pin. North lanes are placed R0 and south lanes MX, so
their port edges face the spine from both sides.

Across, the top is a west cap of 15.61 um, two lanes of 197.64 um with a
9.72 um channel between them, and an east cap of 15.61 um. Down, it is a
lane (127.98 um), the spine (70.2 um) and a lane. A margin of 0.54 um
surrounds the core, as in the lane. The spine holds the four pool banks,
the link table and the descriptor table, 3,521 um2 of macros in a row about
92 um long, against its north side. Below them a corridor of 26.23 um keeps
every layer free (``harq_top/plan70``; 26.22 um in ``harq_top/r8``). The plan had a spine of 58 um with a 16 um
corridor. The global route of ``harq_top/r2`` overflowed over the SRAM
block with a corridor of 14.4 um, so the spine grew by 11.9 um, all of it
corridor. The channel is 9.72 um because at 10.0 um and 9.9 um a strip of
M2 rails above a pool SRAM could not be joined to any M5 strap.

About 670 signals cross the spine east to west. Over the SRAMs only M6 of
the horizontal layers is free, which gives 42 / 0.064 = 656 tracks. The
26.22 um corridor adds 26.22 / 0.048 = 546 tracks on M4 and
26.22 / 0.064 = 409 on M6, so the crossing signals take about 42% of 1,611
tracks, with M2 in the corridor left for short connections. The plan's
16 um corridor gave 54% of 1,239 tracks.

The west cap holds the input port registers and tag decode, and the east cap
the read side of the gather FIFOs and the output registers, which is the whole
``ldpc_clk`` domain. Inputs are on the west edge, outputs and ``ldpc_clk`` on
the east edge, and the status outputs, the scan ports and ``clk`` on the south
edge, entering through the south channel. Routes north and south over the
lanes use M7.

Clocking
--------

The ``clk`` root sits at the centre of the spine, at the same distance from
the four lane clock pins. Each lane's timing view carries its own insertion
delay, and the top tree reaches the lane clock pins earlier by exactly that
amount, so that lane registers and top registers see the clock at the same
time. Without this, top registers at about 275 ps and lane registers at about
375 ps would fail hold on every path from the top into a lane (finding R9 of
the design review). With a lane insertion delay of 100 ps, for example, the
top tree targets 175 ps at the lane clock pins.

The first tree runs gave these figures at SS on placement estimates. In the
lane, 847 buffers in six levels from a BUFx12f root reach the register clock
pins at 237 to 272 ps (run ``harq_lane/r1``), and the lane's view gives a
tree path of 164.5 ps from its clock pin, without the pin's driver. At the top
the tree builder met the lanes' insertion delay by 16 delay buffers ahead of
the register tree: the lane pins see the clock at 376 to 387 ps and the top
registers at a median of 611 ps (run ``harq_top/r2``). On the routed
levels with sign-off's extraction, the lane's view from ``harq_lane/r4``
gives a tree path of 160.7 to 215.7 ps, its registers sit at 204.9 to
248.2 ps with the pin's driver, and the top of ``harq_top/r5`` reaches the
lane clock pins at 342.6 to 394.9 ps and its own registers at 540.3 to
652.0 ps (mean 575.4 ps).

The builder left each lane clock pin at the end of a long leaf wire, with up
to 240 ps of slew on placement estimates, while the lane's view gives its
insertion delay for a sharp edge, and it reached the lane registers 50 to
90 ps ahead of the top's registers. Routed and timed flat, the lanes stood
85 ps ahead at SS (run record of flat timing on ``harq_top/r5``). The top's
tree step therefore gives each lane clock pin a BUFx12f of its own beside
the pin, and adds delay buffers ahead of it until the pin's arrival plus
the view's mean insertion delay (188.2 ps at SS for ``harq_lane/r4``) meets
the mean arrival of the top's registers at SS.

The tree builder would give the SRAMs a tree of their own, which clocked them
well ahead of the flops. The clock tree stage takes their clock pins off
before the tree and gives each SRAM a BUFx12f of its own beside it, fed from
the net above the nearest leaf with standard-cell registers. A lane pin's
leaf is not taken: it runs ahead by the lane's insertion delay, and the
descriptor SRAM hung on one in a first pass of ``harq_top/r6`` was clocked
320 ps ahead of its address registers. The lane's banks see the clock at
293 ps at the latest, within 6 ps of the latest flop.

Port budgets count from the mean clock arrival at the port registers. The
constraints give the port clocks a latency equal to that arrival, so that the
external flops are taken to be clocked at the same time as ours and the
budget is not charged the tree. The resulting budgets are listed in the
integration notes.

``ldpc_clk`` enters on the east edge and drives only the east cap. Its tree is
local and short.

Stage margins
-------------

Each stage before the ECO must leave enough setup slack for the stages after
it, so that the ECO on the routed database has only a few picoseconds to
recover. The margins are derived from the slack that each stage lost on the
runs with the fitted wire estimates (``harq_lane/r7`` and ``harq_top/r9``),
all at SS, estimated up to global route and extracted after detailed route.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane, ``harq_lane/r7``
     - Top, ``harq_top/r9``
   * - placement, ideal clocks
     - +84.1 ps
     - +105.0 ps
   * - clock tree built
     - +50.3 ps (-33.8)
     - +10.2 ps (-94.9)
   * - hold repair
     - +30.9 ps (-19.4)
     - -4.6 ps (-14.8)
   * - global route, before its repair
     - +13.8 ps (-17.1)
     - -38.1 ps (-33.5)
   * - global route, after its repair and SLVT swaps
     - +19.0 ps
     - +16.0 ps
   * - detailed route, extracted
     - +1.8 ps (-17.2)
     - -25.0 ps (-41.0)

A stage's margin is the next stage's margin plus the loss in between,
rounded up to 5 ps, and the last one before the ECO covers detailed route.
The lane needs 20 ps after global route (17.2 ps lost to detailed route),
40 ps after the tree and hold repair (20 ps and 17.1 ps to global route)
and 95 ps after placement (40 ps and 53.2 ps to the tree and hold repair). The top needs 45 ps
after global route and 80 ps after the tree and hold repair. Its tree costs
it 95 ps, almost all on the input ports, whose budgets count from the mean
register arrival while the input stages' header registers sit behind clock
gates that arrive early, and on the paths that take hold buffers after the
tree. Placement cannot buy that back, since the loss comes from the tree's
skew and not from the paths' logic, so the top keeps 105 ps at placement and
recovers at global route, where the SLVT swaps see the built tree. The
margins in each level's settings are these figures.

Power
-----

The supply is 0.63 V at SS, so the static IR drop limit of 3% is 18.9 mV per
rail. A lane may use 1.0% (6.3 mV) and the top 2.0% (12.6 mV), because the two
drops add. Each SRAM is taken at 4 mW at full load.

.. list-table::
   :header-rows: 1

   * - Load
     - SRAMs
     - SRAM power
     - SRAM current at 0.63 V
   * - one lane
     - 8
     - 32 mW
     - 51 mA
   * - top macros
     - 6
     - 24 mW
     - 38 mA
   * - block
     - 38
     - 152 mW
     - 241 mA

A lane has M1 and M2 rails and M5 and M6 straps over the SRAMs' M4 pins, with
its supply pins on M6. The top adds M7 straps of 0.544 um every 10.8 um for
each rail, which cross the lanes' M6 pins and take about 13% of the M7
tracks. Above them is an M8 and M9 mesh: 1.6 um M8 straps every 5.2 um for
each rail, and 1.8 um M9 straps with VDD and VSS alternating every 3.0 um
(the deck allows M9 at most 2.0 um wide). The kit gives M8 and M9 no resistance and the IR-drop check takes
0.4 ohm a square for them, so the mesh must be wide. The V6 and V8 arrays use
cut pitches of 0.078 um and 0.114 um, as the deck requires.

The top is fed from a flip-chip bump array over its M9 mesh: a square array
at a 40 um pitch centred on the die, with 16 um pads and VDD and VSS
alternating along every row and column, so the four nearest neighbours of a
bump belong to the other rail. On the 433 x 322 um die of run
``harq_top/r2`` that is 10 x 8 bumps, 40 for each rail. Every pad covers two
or three whole M9 straps of its own rail, and the IR-drop check is fed along
each of them under the pad, at points one strap width apart. The feed points are generated from the power grid
database (``make bumps``), and the generator stops if a point misses an M9
strap of its own rail.

The IR-drop check runs at the typical corner (0.7 V), where the top's 2.0%
is 14 mV and a lane's 1.0% is 7 mV. Each lane instance is loaded with the
power of its own whole run, which includes its 32 mW of SRAM power, so the
top needs the lane's run first. The lane's view writes each M6 supply strap
in pieces no longer than the top's M7 strap pitch, because the solver draws a
block's current at the middle of each pin shape. With whole straps it drew
each strap's current 5 um from the nearest via and read about 10% at the
lanes, with pieces about 1.3% (VDD) and 1.7% (VSS), on placed netlists at the
default activity (lanes at 235 mW, the top's own logic at 85 mW). The lane's
own drop, estimated the same way, was about 2.0% against its 1.0%. These
figures are estimates until the workload gives the real power.

Memory timing
-------------

Each SRAM macro is single-ported and sits behind its wrapper
(``harq_sram_256x64``, ``harq_sram_256x32``, ``harq_sram_128x64``). Its
address, data and enables are driven from registers, and its read data is
registered by the reader in the next cycle, so an SRAM access costs 0.22 ns
clock-to-output plus 0.05 ns setup inside a 909 ps cycle. Timing and power
figures that rest on these abstract macro models are estimates.

Resets and scan
---------------

Both resets are asserted asynchronously and released through
``harq_reset_sync`` in their own domain. The logic behind them uses
synchronous resets, and only control flops are reset. The core reset is
pipelined to each lane through a register stage, so every lane leaves reset
on the same edge. After the core reset the init sequence clears the 128
descriptor valid bits and writes the 144 link entries of the five free lists.
The two run in parallel on different SRAMs, so the sequence takes about 150
cycles, during which ``in_ready`` is low.

Muxed-D SDFH flops (QN only, so every chain inverts) replace the flops after
synthesis. Each lane has 8 chains on its own scan ports, which the top wires
straight to ``scan_in`` and ``scan_out`` bits 8l to 8l + 7. The top's own
flops form chains 32 to 39, and the ``ldpc_clk`` flops have a chain of their
own, because no chain mixes the two clocks. A chain holds at most 1,000
flops, and the chains of one clock are balanced within a few flops. The plan
allowed about 600, but the lane came out at about three times its first cell
estimate and the top's own logic at almost twice its estimate, while the port
lists fix the number of chains at 8 a level. The lane has 8 chains of 840 to
844 flops (run ``harq_lane/r6``). The top has 7 ``clk`` chains of 914 to 919
flops and one ``ldpc_clk`` chain of 364 (run ``harq_top/r8``).

Inside each chain the flops of one clock branch (the flops that one clock
gate, or the root, drives) follow each other, and the branches follow
their mean position from south to north. A hop between flops of two
branches is a hold path with nothing but a clock-to-output against the
skew of two gates, and stitched by position alone the top's chains made
2,429 such hops that hold repair had to mend after the tree (run
``harq_top/r9``); stitched by branch, the same placement needed 1,443 hold
buffers instead of 5,351.

In shift mode ``scan_en`` and ``scan_mode`` are 1, both clocks run at 10 ns,
the clock gates are held enabled through their test input, and the reset
synchronizers pass the reset pins straight through.

Spare cells
-----------

Each level carries clusters of spare cells for later metal-only changes: four
in the lane and six in the top, each of four NAND2, four NOR2, four INV, two
AOI22, two BUF and two plain flops (``DFFHQNx1``), with a tie-low cell of its
own. A cluster is placed beside the flop nearest its spot on a regular grid
over the core, after placement and before the clock tree. All spare inputs
are tied low. The spare gates are ``dont_touch``, so repair leaves them alone.
The spare flops take the core clock and get tree leaves like any register,
so a change that uses one needs no clock rework. They are not on a scan
chain, and their outputs are open until a change connects them.

Model checking
--------------

Two Murphi models check the page protocol and the descriptor pipeline.
``make model`` runs both (``models/check.sh``, with
rumur, the C compiler at -O2 and 4 threads) and fails on any error or on a
run over five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - Page protocol (``pages.m``)
     - 2 lanes, 2 ids, 2 own pages a lane, 2 pool pages, copies of up to 2
       pages, 5 headers or releases
     - 8,732,345
     - 111 s
     - no error
   * - Descriptor pipeline (``descriptor.m``)
     - 2 channels, 2 lanes, 2 ids, 3 headers or releases
     - 261,052
     - 88 s
     - no error

The page model keeps a lane's spares in the packer's two places, in the order
the pages came in. It has the packer's rules for them: a head page waits for
an own page while the own list or the other place holds one, a second pool
page is asked for while a header is due behind the codeblock being packed, a
pool spare goes back from either place once an own page is free, and once no
page could be had while a codeblock is packed or due, that codeblock's next
page need takes a spare or starts the overflow. The mark ends with the
codeblock, and a due header asks for a pool head page also while the
codeblock ahead of it overflows.

The page model checks that every page has exactly one holder in every state
(a free list, a spare place, a lane's new copy, the unpacker's old chain, a
valid descriptor's chain or a walk), that spares are own pages of the lane or
pool pages, that a lane's spares and a grant on its way never need more than
its two places (so it never holds more than two pool spares), that no page
need waits once no page could be had, that a retransmission reads only pages
whose words were all written before the write-back, that no page is written
twice or freed twice, and that a link is never read before it is written. It
also checks that a codeblock whose header came while a page lay on its lane's
own list, on the pool list or in a spare place gets its head page, unless
another codeblock has taken a page or another lane a pool page since. A
message that its receiver does not expect is an error. Every rule is guarded
by the change it makes, so any state with work left and nothing enabled is a
deadlock, and so is a state with all work done in which a lane keeps a pool
spare while one of its own pages is free.

The descriptor model has the three slots of each input stage with their
order notes as the input stages keep them: a new operation notes the
waiting ones of the other channel, the ids are compared a cycle later, the
notes follow their operations through the buffer and the release register,
and the table drops a read while its operation has a note left. It checks
the table port cycle by cycle: that headers and releases of one id are
served in the order in which the ports took them, that a descriptor does not
change between its read and its use, that a clear hits the copy that was
read, that a write-back never comes before the clear of its own header or
from an older transmission, that a retransmission starts only after every
write of the old copy is acknowledged, and that an idle id has no work in
flight. It checks with a liveness property that all work can always finish.

To stay within five minutes the models leave out the following. The page model
has one input stage whose steering lane can change at every codeblock, so two
headers in the same cycle are covered only by the descriptor model. It grants
the lowest free page of a list instead of keeping the list order, which only
renames pages because free pages are alike. It grants an own page in the same
step as the page or a place frees, except once no page could be had, when the
grant's delay decides whether the next need finds the page. It does not track
the position in a page, so a lane may ask for a pool page at any time while it
packs, and it leaves out the hold-off of a list after a refused grant. A
header is due only behind a codeblock whose data has all come in, and the due
codeblock starts as the one before ends. There is no time between a header
and the first word, so a page that comes back after the header is not
checked, and the pool head page asked for during an overflow only brings the
grant earlier, which the model does not see. The model writes the words and
link of a page as one request, walks a chain in one step, and decides a
retransmission's length match without lengths. Both models bound the number of
headers and releases, and the descriptor model lets a codeblock end one cycle
after it starts. The descriptor model stands the data beats of a served header
for one buffer entry that leaves once the header has gone to its lane, keeps
one header and one release a channel after their grants, and handles a
retransmission of another length as new data, which the table does alike. It
picks any requesting channel instead of taking them in round-robin order. The
page model without the bound on headers and releases has 67,987,134 states. It
passed its invariants in 900 s, without a deadlock check because its inputs
never stop, and it is not part of ``make model`` because that is three times
the five-minute limit. Neither model covers the output order, the clock
crossing, the resets or the error counters.

The models found or forced these decisions:

* An old page is freed only after its link response has come back, because
  putting the page on a free list overwrites its link. A free that overtakes
  the link read makes the unpacker follow a free-list link.
* The interlock must count three operations for one id. A first transmission
  over a valid descriptor starts a walk of the old chain, and when its new
  copy overflows the write-back starts a second walk.
* A new copy can overflow while its own old chain is still being walked back
  and the pages it needs are about to be free. We accept this, because it
  needs an empty own list, no spares and an empty pool, and the walk of a
  chain is much shorter than the time to the first page crossing.
* The busy bit clears at the edge where the write-back is written into the
  table, not when the lane offers it.
* A lane holds finished codeblocks waiting for their acknowledgements, and
  a later codeblock waits for their write-back. The page model holds one and
  makes the end of the next codeblock wait, while the RTL holds two and makes
  the start of the third wait, which the model does not cover.
* A head page that waits for an own page behind two pool spares needs one of
  them to go back, because no own page can come in while both places are
  full. A pool spare therefore goes back from place 0 once an own page is
  free, and not only once an own spare has come in behind it.
* The mark that no page could be had ends with its codeblock and is not set
  while the lane is idle. Otherwise a lane that goes idle with it overflows
  its next codeblock at the head page although pages have come back since.

With the fixes of the design review taken out one at a time, the models give
the failing traces of findings R4, R5, S1, S3 and S4 and of two headers of one
id served at once, in 6 to 26 steps of the page model and 5 to 11 cycles of
the descriptor model. Each trace is a case in ``tests/cases``. One change gave
no failure at these sizes: serving write-backs ahead of clears on the table
port, because no clear waits long enough. We keep clears first anyway, so that
a clear waits only for other clears. Finding R12 is covered by the check at
the end of the work: with a pool spare given back only from place 0 behind an
own spare, the page model stops in 20 steps with a head page waiting behind
two pool spares. Each of the other two checks of the spare places fails on a
copy of the model without its rule, a second pool page asked for with both
places full (7 steps) and a head page that waits for an own page once no page
could be had (25 steps). The check on head pages fails in 18 steps on a copy
whose mark is set also while the lane is idle and cleared only by a page
take, and whose due header asks for no pool page during an overflow. In its
trace lane 0 takes the last pool page, goes idle with the mark, gets its own
pages back from a walk and overflows the next codeblock at its head page.
Counted on pool pages alone, the same copy fails in 21 steps with pool pages
put back by a walk instead, which is a case in ``tests/cases``. A copy that
keeps the mark past the codeblock end fails in 18 steps, and one that sets it
while the lane is idle fails in 22. The order check of the descriptor model
fails in 3 to 7 cycles with the notes taken out, with a note that does not
follow its operation from slot 1 to slot 0 or into the release register, and
with a header that does not wait for a release of its id in its own channel. A
note that is not cleared when its release is served is left on an empty
register, which the model stops at in 5 cycles, and a release register that
waits for its turn even with no header behind it breaks the liveness property.
Leaving out the comparison of ids makes a read wait longer but serves no
operation out of order.
