Virden-HSR interface
====================

This page gives everything that is seen at the ports of ``hsr`` and of its lane
``hsr_lane``, and the register map of the configuration port. A testbench or a
reference model can be written from it alone. The function itself (sorting,
merging, passes) is described in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - main clock, 943 ps
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``aclk``
     - in
     - configuration clock, ``clk`` divided by two outside the block; its
       rising edges coincide with every second rising edge of ``clk``
   * - ``aresetn``
     - in
     - reset of the ``aclk`` domain, active low, asynchronous at the pin

Each reset is asserted asynchronously at its pin. From the moment a reset pin
falls, every handshake output of its domain is low: ``spn_ready`` and
``res_valid`` for ``rst_n``; ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` for ``aresetn``. They
stay low until the logic behind them has left reset, so no transfer is offered
or accepted while that logic is in reset.

Minimum reset lengths are 16 cycles of ``clk`` for ``rst_n`` and 16 cycles of
``aclk`` for ``aresetn``. The specification derives these figures.

Span input (``spn_``)
---------------------

A beat carries up to four spans. It transfers on a rising edge of ``clk`` at
which ``spn_valid`` and ``spn_ready`` are both high. ``spn_valid`` may not wait
for ``spn_ready``. An offered beat may be withdrawn before it transfers.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``spn_valid``
     - 1
     - in
     - a beat is offered
   * - ``spn_ready``
     - 1
     - out
     - the beat is accepted at this edge
   * - ``spn_last``
     - 1
     - in
     - this beat is the last of its tile and closes it
   * - ``spn_mask``
     - 4
     - in
     - bit k: span k of the beat is present
   * - ``spn_row``
     - 20
     - in
     - row of span k in bits [5k+4:5k]
   * - ``spn_data``
     - 256
     - in
     - span k in bits [64k+63:64k]

A tile is every beat from the first after the previous ``spn_last`` beat (or
after reset) up to and including its own ``spn_last`` beat. A beat may carry no
span (``spn_mask`` = 0), so a single beat with ``spn_last`` = 1 and no span is a
whole tile in which every sample is uncovered. The spans of a beat are taken in
the order k = 0, 1, 2, 3; the order of spans matters only for which spans are
dropped when a bank half is full.

Span record, bits of one 64-bit span:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [4:0]
     - ``first``
     - first sample covered
   * - [9:5]
     - ``last``
     - last sample covered; ``first`` > ``last`` covers no sample
   * - [33:10]
     - ``depth``
     - depth at sample ``first``, unsigned
   * - [51:34]
     - ``step``
     - depth step per sample, two's complement
   * - [63:52]
     - ``tag``
     - primitive tag

Result output (``res_``)
------------------------

A beat transfers on a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, it and the beat stay
unchanged until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``res_valid``
     - 1
     - out
     - a beat is offered
   * - ``res_ready``
     - 1
     - in
     - dispatch takes the beat at this edge
   * - ``res_last``
     - 1
     - out
     - last beat of a tile (beat 127)
   * - ``res_data``
     - 128
     - out
     - eight samples of 16 bits; sample j of the beat in bits [16j+15:16j]

Every tile leaves as exactly 128 beats, in the order in which the tiles
arrived. Beat b holds row b / 4 (integer division), samples 8 x (b mod 4) to
8 x (b mod 4) + 7. A sample reads ``{covered, 3'b000, tag}``: covered is 1 and
tag is the winning span's tag when some span won the sample, and the whole
sample is 0 when none did.

Configuration port (``s_axi_``)
-------------------------------

AXI4-Lite slave on ``aclk``, 12-bit byte addresses and 32-bit data. Address
bits 1:0 are ignored, so a read of 0x05 returns ``CTRL`` and a write to 0x09
writes ``CLEAR_DEPTH``. Every response is OKAY. ``awprot`` and ``arprot`` are
ignored. A write takes effect when its address and data have both been
accepted; ``wstrb`` selects the bytes written. One write and one read may be in
progress at once. A second write is accepted only after the response of the
first has been taken, and a second read only after the data of the first. Until
then the slave holds ``s_axi_awready`` and ``s_axi_wready``, or
``s_axi_arready``, low.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``s_axi_awaddr``
     - 12
     - in
   * - ``s_axi_awprot``
     - 3
     - in
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1, 1
     - in, out
   * - ``s_axi_wdata``
     - 32
     - in
   * - ``s_axi_wstrb``
     - 4
     - in
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1, 1
     - in, out
   * - ``s_axi_bresp``
     - 2
     - out
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1, 1
     - out, in
   * - ``s_axi_araddr``
     - 12
     - in
   * - ``s_axi_arprot``
     - 3
     - in
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1, 1
     - in, out
   * - ``s_axi_rdata``
     - 32
     - out
   * - ``s_axi_rresp``
     - 2
     - out
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1, 1
     - out, in

Registers
~~~~~~~~~

The top has three revisions. Revision 1 is release 1.0, and revision 2
(releases 1.1 and 1.2) adds the per-lane overflow bits of ``STATUS`` and a new
``ID``. Revision 3 (release 1.3) adds the lane of the first overflow to
``STATUS`` and a new ``ID``. Ports, timing and every other register are the
same in all three.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - [31:0]
     - RO
     - 0x48535201 (revision 1), 0x48535202 (revision 2), 0x48535203
       (revision 3)
     - block identification and revision
   * - 0x04
     - ``CTRL``
     - [0] ``enable``
     - RW
     - 0
     - tiles are accepted while set
   * - 0x08
     - ``CLEAR_DEPTH``
     - [23:0]
     - RW
     - 0xFFFFFF
     - depth at which every sample starts a tile
   * - 0x0C
     - ``STATUS``
     - [0] ``idle``, [7:4] ``in_flight``, [8] ``overflow``, [9] ``core_reset``,
       from revision 2 [23:16] ``lane_overflow``, and in revision 3 [26:24]
       ``first_overflow_lane``
     - RO, RO, W1C, W1C, W1C, RO
     - 1, 0, 0, 0, 0, 0
     - see below
   * - 0x10
     - ``TILES``
     - [31:0]
     - RO
     - 0
     - tiles whose last result beat has left
   * - 0x14
     - ``SPANS``
     - [31:0]
     - RO
     - 0
     - spans accepted at ``spn_``
   * - 0x18
     - ``DROPPED``
     - [31:0]
     - RO
     - 0
     - accepted spans that found no slot
   * - 0x1C
     - ``PASSES``
     - [31:0]
     - RO
     - 0
     - extra passes, over all lanes

Unlisted bits read 0 and ignore writes. Addresses from 0x20 up are unmapped.
They answer OKAY and read 0. ``in_flight`` counts tiles whose first beat has
been accepted and whose last result beat has not left; ``idle`` is 1 exactly
when ``in_flight`` is 0.
``overflow`` is set when a span is dropped. In revision 2, bit 16 + n of
``STATUS`` (``lane_overflow[n]``) is set by the same drop when the span was
bound for lane n's bank, that is for a row r with r mod 8 = n. Software reads it
to find which lane's rows overflowed, and each bit is cleared on its own by
writing 1 to it. In revision 1 these bits read 0. In revision 3, bits 26:24
(``first_overflow_lane``) hold the lane n of the first span dropped while
``overflow`` was clear, which is the lane whose row list was too short first.
When spans bound for several lanes drop in that cycle, the lowest n is kept.
Each bank's writer reaches its spans in its own time, up to seven beats behind
another's, so of two drops in different lanes whose beats lie fewer than eight
apart in the stream (counting beats that carry a span or close a tile) either
may be the one recorded.
The field holds while ``overflow`` stays set, reads 0 while ``overflow`` reads
0, and is cleared with ``overflow`` by its write of 1, so the next drop starts
a new record. In revisions 1 and 2 these bits read 0. ``core_reset`` is set while
the ``clk`` domain is in reset, so software can see that ``rst_n`` has acted.
``aresetn`` holds it at 0, so after a reset of both domains it reads 1 if
``rst_n`` rose six or more ``clk`` cycles after ``aresetn``, 0 if four or fewer
or before it, and either at five.
The counters wrap at 2^32. The counters, ``in_flight``, ``idle``, ``overflow``
``lane_overflow`` and ``first_overflow_lane`` live on ``clk`` and clear while
``rst_n`` is low. ``ID``, ``CTRL``,
``CLEAR_DEPTH`` and ``core_reset`` live on ``aclk`` and take their reset values
while ``aresetn`` is low.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A read and a write of one register accepted at the same ``aclk`` edge: the
  read returns the value from before the write.
- A read accepted at a later ``aclk`` edge than the one at which a write took
  effect returns the written value (for a W1C bit, the cleared value unless
  the bit has been set again since).
- A counter, ``in_flight`` or ``idle`` that changes while a read of it is in
  progress may return the value from before or after the change. The order is
  free.
- Events in one cycle all count. ``SPANS`` counts every present span of a beat,
  and ``PASSES`` counts the ``extra_pass`` pulses of all lanes in that cycle.
- A write of 1 to ``overflow`` in the same cycle as a drop: the bit stays set
  (the set wins). Likewise for ``core_reset`` while the core is in reset, and
  for a ``lane_overflow`` bit in the same cycle as a drop in that lane's bank.
  A write of 1 to one ``lane_overflow`` bit leaves the other bits as they are.
- A write of 1 to ``overflow`` that takes effect in the same ``clk`` cycle as
  a drop, or in the cycle before it: ``overflow`` is set by that drop, and
  ``first_overflow_lane`` takes the drop's lane (the lowest of that cycle),
  not the lane that it held before the write. A drop in an earlier cycle is
  cleared with ``overflow``, and the field then reads 0.
- Drops while ``overflow`` is set, in any lane, leave ``first_overflow_lane``
  as it is.
- A counter event in the cycle in which ``rst_n`` acts: the counter clears.
  No event is counted from the fall of ``rst_n`` until the ``clk`` domain has
  left reset, so every counter reads 0 after the reset.
- ``CTRL`` and ``CLEAR_DEPTH``: a new value applies to every tile whose first
  beat is accepted after ``s_axi_bvalid`` of that write has risen, and never to
  a tile whose first beat was accepted before the write's data was accepted.
  Tiles whose first beat falls between the two may take either value.
- ``enable`` acts between tiles: while it is 0, no first beat of a tile is
  accepted, and a tile already started is completed.
- The clear depth of a tile is the value sampled when its first beat is
  accepted. Back-pressure on ``res_`` therefore never changes which value a
  tile uses, and a later ``aresetn`` changes only tiles that start after it.

Resets alone
~~~~~~~~~~~~

``rst_n`` alone drops every tile in flight, clears the counters and the
``clk``-side status, and leaves ``CTRL`` and ``CLEAR_DEPTH`` as they are. The
span stream marks only the last beat of a tile, so the rasterizer must restart
at the first beat of a tile after ``rst_n``, and dispatch must discard a tile
of which it has not seen ``res_last``. The integration notes require ``rst_n``
to reset the rasterizer's output stage and dispatch's input stage too;
``core_reset`` tells software that it happened.

``aresetn`` alone returns ``CTRL`` and ``CLEAR_DEPTH`` to their reset values,
and leaves ``overflow``, ``lane_overflow`` and ``first_overflow_lane`` as they
are. Tiles in flight are completed with the clear depth they sampled. A tile
whose first beat is accepted at one of the first seven ``clk`` edges after
``aresetn`` falls may still start, and takes the old or the reset value of
``enable`` and of ``CLEAR_DEPTH``, each on its own. After that no new tile is
accepted until software sets ``enable`` again.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``scan_en``
     - 1
     - shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - bypasses the reset synchronizers so that scan controls the resets
   * - ``scan_in``
     - 37
     - chain inputs: [4k+3:4k] for lane k, [35:32] the top's ``clk`` chains,
       [36] the top's ``aclk`` chain
   * - ``scan_out``
     - 37
     - chain outputs, numbered as ``scan_in``

In functional operation ``scan_en`` and ``test_mode`` are 0. A lane's chain
at the top passes one register after its ``scan_in`` pin and one before its
``scan_out`` pin, so it is two stages longer than the lane's own chain, with
the lane's inversion. The top's own chains and the lane's chains in the lane
invert once per stage.

Lane ports (``hsr_lane``)
-------------------------

The lane is instantiated eight times as ``u_lane0`` to ``u_lane7`` and has one
parameter, ``LIST_DEPTH`` (10 to 16). Lane k owns span bank k, which holds
rows k, k + 8, k + 16 and k + 24 of a tile, called its local rows 0 to 3. Every
output is driven by a register and every input goes first into a register, so
that each port path is one wire across the lane's edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - main clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, from a register of the top
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - the lane's four chains
   * - ``tile_valid``, ``tile_ready``
     - 1, 1
     - in, out
     - hand-off of a closed bank half
   * - ``tile_half``
     - 1
     - in
     - bank half of the tile (0 is half A)
   * - ``tile_clear_depth``
     - 24
     - in
     - the tile's clear depth
   * - ``tile_block_row``
     - 32
     - in
     - owner row of block b in bits [2b+1:2b]
   * - ``tile_row_count``
     - 28
     - in
     - spans stored for local row r in bits [7r+6:7r], 0 to 64
   * - ``bank_read_enable``
     - 1
     - out
     - read of the lane's bank
   * - ``bank_read_address``
     - 7
     - out
     - {half, block (4 bits), slot (2 bits)}
   * - ``bank_read_data``
     - 64
     - in
     - span read, valid in the cycle after ``bank_read_enable``
   * - ``half_read_done``
     - 1
     - out
     - one-cycle pulse: the last read of the half named by
       ``half_read_half`` has been issued, and the bank half may be written
       from the next cycle
   * - ``half_read_half``
     - 1
     - out
     - the half that ``half_read_done`` names
   * - ``word_valid``, ``word_ready``
     - 1, 1
     - out, in
     - result word transfer
   * - ``word_half``
     - 1
     - out
     - bank half of the word's tile, which names the visibility buffer
   * - ``word_index``
     - 3
     - out
     - {local row (2 bits), word (1 bit)}; word 0 holds samples 0 to 15
   * - ``word_data``
     - 208
     - out
     - sample s of the word in bits [13s+12:13s], as {covered, tag}
   * - ``extra_pass``
     - 1
     - out
     - one-cycle pulse for each pass after the first of a row
   * - ``idle``
     - 1
     - out
     - a register, 0 from the third edge after a hand-off until the tile's
       last word transfers, and 1 from the second edge after that when no
       other tile is held

Both lane handshakes (``tile_`` and ``word_``) transfer at a rising edge where
valid and ready are both high. Valid and its data stay unchanged until the
transfer; ready may be high without valid. Each side drives its signal from a
register.

The lane registers the top's signal before using it, so it sees a transfer one
cycle late. On the word handshake the lane drives valid, and after a transfer
at edge T the old word is still on the port, with ``word_valid`` high, until
just after edge T + 1. The top must therefore hold ``word_ready`` low at edge
T + 1, and a ``word_valid`` that it saw in the cycle after a transfer counts
for nothing. The top's collector never grants one lane at two edges in a row
and counts only real transfers. On the tile handshake the top's bank writer
sees ``tile_ready`` directly and drops ``tile_valid`` just after the transfer
edge. The lane raises ``tile_ready`` for one cycle at a time. After a tile
transfer at edge T, ``tile_valid`` is low at edges T + 1 and T + 2, so the next
tile is seen at edge T + 3 at the earliest.

A block is four consecutive slots of a bank half. Blocks are handed out in
order 0, 1, 2 and so on, and the n-th span (from 0) of local row r goes to slot
n mod 4 of the (n / 4)-th block whose owner is r. Blocks past the last one in
use have an undefined owner. A lane sends exactly eight words for each tile,
in order of local row and word, even for rows without spans. A tile with no
span for a lane still passes through hand-off, ``half_read_done`` and eight
words.

The lane takes tiles in arrival order, and so alternates between halves A
and B. Lanes run ahead of each other freely; the top holds back a word whose
visibility buffer is not ready for it by keeping ``word_ready`` low.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - instances
     - macro
     - ports of the wrapper
   * - ``hsr_span_bank``
     - ``u_bank0`` to ``u_bank7``
     - ``fakeregfile_128x64``
     - ``clk``, ``write_enable``, ``write_address`` (7), ``write_data`` (64),
       ``read_enable``, ``read_address`` (7), ``read_data`` (64)
   * - ``hsr_vis_buffer``
     - ``u_vis0``, ``u_vis1``
     - ``fakeram7_64x256``
     - ``clk``, ``enable``, ``write_enable``, ``address`` (6), ``write_data``
       (256), ``read_data`` (256)

Reads are registered inside the macro: data appears after the edge that
samples the read address and holds until the next read. A span bank's read and
write never meet on one address, because a lane reads only a closed half and a
half is written again only after ``half_read_done``. A visibility buffer is
either being filled by the collector or read out, never both.

Requests that meet inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Span bank, read against write: a read and a write of the same half never
  happen in the same cycle. A read of one half and a write of the other in the
  same cycle are independent. A half is written again at the earliest
  in the cycle after ``half_read_done``, and the last read of the half still
  returns the data of the tile that was read.
- Visibility buffers, collector against readout: the collector writes buffer A
  only while it collects a tile of half A, and the readout reads it only after
  all 64 words of that tile are in. Buffer B follows the same rule. The two
  buffers are read out in tile order, alternating A and B, and after
  ``rst_n`` both are collecting, A for the first tile and B for the second.
- Words of several lanes offered in one cycle: the collector takes one per
  cycle in round-robin order. Each word has its own address, so the order is
  free and does not change the result.
