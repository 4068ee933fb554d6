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
   * - ``LANE_LLRS`` (package ``harq_pkg``)
     - 8
   * - Codeblock ids
     - 0 to 127
   * - Groups per codeblock
     - 1 to 1023 (32 LLRs each, 4 beats each)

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
per codeblock, as in the sample-adaptive entropy coder of the CCSDS 123.0-B
lossless multispectral compression standard (as presented in the reference
slides "Fast lossless hyperspectral compressor" and "High performance CCSDS
image compression implementations on space-grade SRAM FPGAs").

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

A busy bit per codeblock id is set when a header or a release of that id is
accepted, and a header or release of a busy id waits at its input stage. The
bit is cleared only when every operation that the header or release started is
done: the lane's descriptor write-back, the walk of the old chain, and the walk
of the new copy after an overflow. The lane writes the descriptor back only
after every word and link of the codeblock is in its SRAM, so a retransmission
that follows reads the whole copy.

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
  A valid/ready stream of word reads and writes in pool pages (page 0 to 15
  of the pool, word 0 to 63). Each accepted request gets one
  ``pool_resp_valid`` pulse exactly ``POOL_LATENCY`` cycles later, with the
  read data, or as the completion of a write.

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
once its last word is read, and the last page at the end of the codeblock.

Latency
-------

A beat accepted at the input port at edge E (``in_valid`` and ``in_ready``
sampled high) is written into its output FIFO at edge ``E + n``. Without
contention a data beat has ``n <= 9``, and the first data beat of a codeblock
is written at most 16 edges after the edge that accepted its header. The
clock crossing adds at most 5 ``ldpc_clk`` periods from the FIFO write to
``out_valid`` with ``out_ready`` held high.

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

After a combining header the input stage holds ``in_ready`` low until the first
stored beat is due at the combiner, so that the first data beat also meets its
bound: about 5 cycles when the head page is a lane page and 8 when it is a pool
page.

Errors and status
-----------------

A counted error sets ``status_error`` and adds one to ``status_error_count``
(saturating at 15). These are counted: a retransmission with an invalid
descriptor or another length; a header with length 0 (dropped); a data beat
outside a codeblock (dropped); a last flag set before the final data beat or
missing on it (framing follows the header's length); a configuration beat with
an unknown opcode; a beat with the reserved tag kind outside a codeblock
(dropped). ``status_overflow`` is set when a lane overflows.
