Virden-HSR specification
========================

Virden-HSR removes hidden surfaces for one shader cluster of a tile-based GPU.
The rasterizer sends it the spans of opaque primitives, tile by tile. The block
bins each span by its row into a span bank, eight identical resolve lanes sort
and merge each row's spans into the nearest (depth, tag) pair at every sample,
and the resolved tags of a tile are gathered in a visibility buffer and streamed
to shading dispatch. It sustains one tile per 128 cycles of a 943 ps clock.

The block is built in ASAP7 as two hardened levels. The lane ``hsr_lane`` is
placed eight times (``u_lane0`` to ``u_lane7``), and the top ``hsr`` holds the
lanes, eight span banks over ``fakeregfile_128x64``, two visibility buffers
over ``fakeram7_64x256`` and about 16,000 cells of its own. Everything seen at
the ports, the register map and the lane's ports are given in the Virden-HSR
interface. This document explains how the block produces that behaviour and
derives its sizes, budgets and margins.

Figures that need a synthesis, a layout or a simulation are marked as planned
until a run in runs/ has produced them. Every figure whose path passes through
a memory is an estimate, because both macros come with typical-corner timing
only.


Function
--------

Tiles and spans
~~~~~~~~~~~~~~~

A tile is 32 rows of 32 samples. The rasterizer sends a tile as a sequence of
beats of up to four spans, and the beat that carries ``spn_last`` closes the
tile. A span lies on one row, which travels beside it, and covers the samples
``first`` to ``last`` of that row. It carries the depth at ``first``
(24 bits, unsigned), the depth step per sample (18 bits, two's complement) and
the primitive's tag (12 bits). A span with ``first`` greater than ``last``
covers no sample. The bit positions are in the interface (Span input).

Depth arithmetic
~~~~~~~~~~~~~~~~

The depth of a span at sample ``x`` is ``depth + step * (x - first)``. It is
summed in 26 bits, signed, and then clamped to the range 0 to 2\ :sup:`24` - 1.
The sum can range from -4,063,232 (depth 0, step -131,072, 31 samples to the
right) to 20,840,447 (depth 2\ :sup:`24` - 1, step -131,072, 31 samples to the
left), which fits 26 bits with room to spare.

Inside a lane the span is turned around to its depth at sample 0, which we call
its base (``base = depth - step * first``). Each of the 32 sample slices then
computes ``base + step * x`` for its own ``x`` and clamps the result. The base
is kept unclamped in 26 bits signed, because clamping it would move every
sample of a span that rises from below zero.

As an example, take the span with ``first`` = 10, ``last`` = 20, ``depth`` =
100, ``step`` = +50 and ``tag`` = 0x2A5, which is the 64-bit record
0x2A5000C80001928A.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - base
     - 100 - 50 x 10 = -400
   * - depth at sample 10
     - -400 + 50 x 10 = 100
   * - depth at sample 20
     - -400 + 50 x 20 = 600
   * - sample mask
     - 0x001FFC00 (samples 10 to 20)
   * - minimum depth
     - 100, the depth at ``first`` because the step is not negative

With ``step`` = -50 instead (record 0x2A5FFF380001928A) the base is 600. The
depth at sample 12 is 0, and samples 13 to 20 sum to -50 down to -400 and clamp
to 0. The minimum depth is then the clamped depth at ``last``, which is 0. Had
the base been clamped to 0 in the first example, sample 10 would have read 500
instead of 100.

The minimum depth of a span is the clamped depth at ``first`` for a step of
zero or more and the clamped depth at ``last`` for a negative step. Because the
clamp never reverses an order, no covered sample of the span is nearer than its
minimum depth.

Which span wins a sample
~~~~~~~~~~~~~~~~~~~~~~~~

Every sample holds a pair (depth, tag). Pairs are compared by depth first and
by tag second, and the smaller pair wins. At the start of every row each sample
holds (clear depth, none), where none compares above every tag. A span changes
a sample only if its pair there is strictly smaller than the stored one.

Two consequences follow. A span at exactly the clear depth still wins a sample
that no other span has taken, because any tag is below none. A span beyond the
clear depth never wins. The clear depth defaults to 2\ :sup:`24` - 1, so by
default every covered sample is won by some span. If software writes
``CLEAR_DEPTH`` = 0x000100, a span at depth 300 loses every sample to the clear
plane, and one at depth 256 can still win.

Ties between spans are settled by the tag. If span P (tag 7) and span Q (tag 3)
both reach sample 15 at depth 350, Q wins whatever their order. Because the
winner is the minimum over all the spans stored for the row, the order in
which they are stored or sorted never changes a result. This is what the
reference model computes, and everything in the lane that reorders or skips
spans is only there to save cycles.

Coverage and result format
~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample is covered if some span won it. Its 16-bit result is
``{covered, 3'b000, tag}``, and a sample that no span won reads 0. A sample won
by tag 0x2A5 reads 0x82A5, and one won by tag 0 reads 0x8000.

Tile order and result beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tiles leave in the order in which they arrived, each as exactly 128 beats of
eight samples. Beat ``b`` holds row ``b / 4`` and samples ``8 * (b mod 4)`` to
``8 * (b mod 4) + 7``, and the last beat carries ``res_last``. For example,
beat 37 holds samples 8 to 15 of row 9. A tile without spans (a single closing
beat with ``spn_mask`` = 0, for instance) still leaves as 128 beats of zeros.

Passes
~~~~~~

A lane sorts a row's spans into a list of ``LIST_DEPTH`` entries (10 to 16;
13 was chosen after the first synthesis, see the size section). A row of ``n`` stored spans takes ``ceil(n / LIST_DEPTH)``
passes, and at least one. The first pass takes the row's first ``LIST_DEPTH``
spans in bank order, the second pass the next ``LIST_DEPTH``, and so on, and
every pass merges into the state that the previous pass left. Spans that cover
no sample are stored and counted like any other. The ``PASSES`` counter
therefore grows by ``max(0, ceil(n / LIST_DEPTH) - 1)`` for every row, where
``n`` counts the spans stored for the row (not the dropped ones). At
``LIST_DEPTH`` 13, a row of 40 spans takes passes of 13, 13, 13 and 1 spans and
adds 3.

A pass may end early, as described under the lane's pass control below, but an
early end never skips a later pass of the same row, so the pass count above is
exact.


Units
-----

The data flows north to south through the top, and out to the lanes and back::

   spn_ -> input register -> beat ring -> 8 bank writers -> span banks 0..7
                                                                  |
                                     hand-off of a closed half    v
                                                            lanes 0..7
                                                                  |
   res_ <- output queue <- readout <- visibility buffers A, B <- collector

   s_axi_ -> configuration (aclk) -> CTRL, CLEAR_DEPTH to the core

Span input
~~~~~~~~~~

Beats are registered at the north pins and passed on in the next cycle. A beat
that carries no span and does not close a tile goes no further. ``spn_ready``
is a register, set one cycle ahead from the room left in the beat ring below,
so that a beat already in flight when ready falls still has a place. Ready is
low during reset and, between tiles, while ``enable`` is 0, so no first beat of
a tile is taken then. When a tile's first beat is accepted, the current
``CLEAR_DEPTH`` is sampled and kept with the tile. Every present span of an
accepted beat counts in ``SPANS``.

Write crossbar and bank queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Span ``k`` of a beat goes to bank ``row mod 8``, so the spans of one primitive,
which cover neighbouring rows, spread over all eight banks. Rather than copying
each span into a queue of its bank, the crossbar stores every beat once, in a
ring of eight beats, and each bank has its own read pointer into the ring. The
ring therefore acts as eight queues, one per bank. Each bank's writer walks
the ring in order, takes only the spans of its own bank, in the order k = 0 to
3 within a beat, and writes one of them per cycle into its bank. In the cycle
in which a writer leaves an entry, it also passes the next one if that entry
holds no span of its bank and does not close a tile, so a writer that fell
behind catches up while other banks' spans go by. An entry of the ring is
freed when all eight writers have passed it. ``spn_ready`` is set for the next
cycle only if at most six entries are held after the current edge, because two
more beats can still arrive before a low ``spn_ready`` takes effect.

The pointers decouple the banks from each other within the depth of the ring.
A beat whose four spans all go to bank 3 is taken at once, and bank 3 writes
them over four cycles while the other banks go on to the next beats. A bank
that falls behind by more than four entries holds back the input. At two spans
per beat, both spans of a beat go to one bank about one beat in eight; with a
ring of four beats and one entry passed per cycle, each such beat cost a cycle
of input, and the workload figure at two spans per cycle was 142.6 cycles. With
eight beats and the second pass it is 128.0 (run r03).

End markers
~~~~~~~~~~~

The closing beat acts as an end-of-tile marker for all eight banks, and it
carries the clear depth that was sampled at the tile's first beat. When a
bank's writer reaches the closing beat and has written that beat's spans for
its bank, it writes the marker, and the bank's half is closed. At that moment
the bank has written every span of the tile, so no span is lost and none slips
into the next tile. The half's block table, row counts and clear depth are then
frozen for the hand-off, and the bank's writes move on to its other half.

Block allocation and dropped spans
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank holds two tile halves of 64 slots. Tiles alternate between the halves,
starting with half A after ``rst_n``. The four rows that a lane owns (rows
``k``, ``k + 8``, ``k + 16`` and ``k + 24`` of lane ``k``, called its local rows
0 to 3) share the 64 slots of a half in 16 blocks of four. For each half the
crossbar keeps a table of which local row owns each block, and each row's span
count.

When a bank's writer issues a span, the span is written to the next slot of
its row. The ``n``-th span of a row (counting from 0) goes to slot ``n mod 4`` of
the row's ``(n / 4)``-th block. When the row's last block is full, or it has
none yet, the row takes the next unused block, in the order 0, 1, 2 and so on.
A span whose row has no free slot while all 16 blocks are taken is dropped. It
counts in ``DROPPED`` and sets ``STATUS.overflow``. A span can therefore be
dropped while up to three slots are still free in each of the other rows'
blocks.

This lets one row hold up to 64 spans when the other rows of its lane are
short. A row of 17 spans, for example, takes five blocks and loses nothing.
Each bank allocates in stream order.
Once a row has lost a span, every later span of that row in the same tile is
lost too, while a row with room left in its last block can still store more.

Span banks
~~~~~~~~~~

Each bank is a 128 x 64 register file with one read port and one write port,
behind the wrapper ``hsr_span_bank``. The address is ``{half, block, slot}``.
The crossbar writes a half only after the lane has issued its last read of that
half (``half_read_done``), and the lane reads a half only after it has been
closed and handed over. A read and a write of one address can therefore never
meet. A read of one half and a write of the other in the same cycle are normal,
and they do not interact.

A bank is read only for a span that its lane asked for. The lane's read enable
is high only in the cycles in which its reader issues a read of the current
pass, never while the lane waits for a tile or walks an empty row. The address
that the lane leaves behind after the last read of a half is therefore not
read while the writer refills that half.

A half is free again as soon as its own lane has read it. The banks therefore
refill independently, and a bank whose lane is slow holds back the other banks
only once its writer has fallen a whole ring behind.

Hand-off
~~~~~~~~

A closed half is offered to its lane on the ``tile_`` handshake with its half
bit, clear depth, block table and row counts. The lane takes it as soon as its
reader is free, even while its earlier rows are still sweeping or waiting for
the collector. Lanes take tiles in arrival order and so alternate between
halves A and B. A tile with no span for a lane still passes through hand-off,
gives a ``half_read_done`` and produces eight words.

The lane
~~~~~~~~

A lane resolves the four local rows of a tile in turn, and each row in one or
more passes. Its units form one pipeline, from the bank read to the result
port.

Reader
   For each row and pass the reader walks the row's blocks through the block
   table and issues one bank read per cycle. Read data arrives in the next
   cycle. A job starts once the sorter's list is free, or up to four cycles
   earlier when it is long enough to read ahead (Pass cost). After the last
   read of the tile's last pass the reader pulses ``half_read_done`` with the
   half.

Pre-stage
   Each span read is registered and turned into its sample mask, its base and
   its minimum depth. The key used for sorting is (minimum depth, tag).

Insertion sorter
   The sorter inserts one span per cycle into a list of ``LIST_DEPTH``
   entries, kept in key order. Every entry compares its key with the new one
   in parallel, and the entries behind the insertion point shift down by one.
   This compare and shift is a single-cycle loop. There are two lists, so one
   can be filled for the next pass while the other is swept.

Sweep
   The sweep sends the list front to back, one span per cycle, into a
   broadcast register that is replicated to keep the fanout low. Only the base
   (26 bits), step (18), tag (12), mask (32) and the row and pass number are
   broadcast. The depth buses are formed inside the slices and never leave
   them.

Sample slices
   The 32 slices lie in sample order. Slice ``x`` first adds ``step * x`` to
   the base and clamps the sum to 24 bits, and registers it with the tag and
   its mask bit. In the next cycle it compares (registered depth, tag) with its
   stored pair and, if the span's pair is strictly smaller and the mask bit is
   set, writes it. The compare, select and write form the merge loop, which is
   a single cycle and holds nothing else. The depth stage in front of it keeps
   the adder out of the loop.

Pass and row control
   A pass ends when its last span has been merged, or early. Each slice also
   tests whether its stored pair is at or below the key of the span that
   follows in the list, and the 32 results are ANDed over a short pipeline.
   Within a pass the stored pairs only decrease, so a test made on state a few
   cycles old is safe. If it was true then, it is true now, and every later
   span of the pass has a key at least as large and can win nothing. At the
   start of a row the slices return to (clear depth, none), and at the start
   of a pass the spans can be nearer again. So each test result carries its
   row and pass number, and only a result of the current pass can end it. An
   early end closes only the current pass, and the row's later passes always
   run.

Result register
   When a row's last pass has ended, its 32 pairs are copied into a one-row
   result register as ``{covered, tag}``, and the slices are free for the next
   row. The register leaves as two words of 16 samples (word 0 holds samples 0
   to 15) with the tile's half bit and ``{local row, word}``. The next row
   sweeps while the collector takes the words. If the words have not left by
   the time the next row ends, that row waits in the slices.

The lane also pulses ``extra_pass`` once for every pass after the first of a
row, and drives ``idle``, whose edges are given in the interface (Lane
ports).

Collector
~~~~~~~~~

A round-robin arbiter takes one lane word per cycle. It writes the word into
the visibility buffer that the word's half bit names, at address
``(k + 8 * local row) * 2 + word`` for lane ``k``. On the way each sample is
widened from ``{covered, tag}`` to ``{covered, 3'b000, tag}``, and the whole
sample is forced to 0 when covered is 0, so the lane's tag bits of an
uncovered sample never reach the output.

Because lanes run ahead of each other, the collector accepts words for half
``h`` only while buffer ``h`` is collecting the tile that those words belong
to, and at most eight words from each lane per fill. A lane that has already
sent its eight words for the tile in buffer A and has gone on to the next tile
of half A is held (``word_ready`` low) until buffer A has been read out and
starts collecting that tile. Words of different lanes go to different
addresses, so the order in which the arbiter takes them does not change the
buffer's content.

The far lanes' words cross about 250 um of the die, so the collector gives
them two cycles. It registers each lane's ``word_valid`` and ``word_half`` at
the spine and grants only a lane whose registered valid is high. The grant
raises ``word_ready`` in the next cycle, and the word is captured at the end
of that cycle. A lane is not granted again in the three cycles after a grant,
because it sees ``word_ready`` a cycle late and its registered valid falls a
cycle after that. A word on a lane's pins has therefore stood still for a cycle
whenever ``word_ready`` is high, so ``word_data`` and ``word_index`` are
constrained as two-cycle paths into the capture register. An assertion in the
collector checks that the word did not change in the cycle before each
capture, in every bench run. A lane's two words of a row are taken at most
every four cycles, which is well within the row's own time.

Visibility buffers
~~~~~~~~~~~~~~~~~~

Each buffer is a single-port 64 x 256 memory behind the wrapper
``hsr_vis_buffer``, and holds one tile of results. Half A always resolves into
buffer A and half B into buffer B. A buffer is either collecting, full or being
read out, and is never written and read in the same phase. It counts its own
64 words, and when the count is complete it is full. After ``rst_n`` both
buffers collect, A for the first tile and B for the second.

Readout and output queue
~~~~~~~~~~~~~~~~~~~~~~~~

Full buffers are read out in tile order, alternating A and B. The readout
reads the 64 words in address order, and word ``a`` gives beats ``2a`` and
``2a + 1`` (samples 0 to 7 of the word, then 8 to 15). A read is issued only
when the output queue has room for its two beats and for those of every read
still in flight. The queue feeds the ``res_`` register at the south edge, keeps
the beats flowing across the change from one buffer to the other and absorbs
``res_ready``. When the last beat of a tile leaves, ``TILES`` counts it, the
tile leaves ``in_flight``, and the buffer starts collecting the next tile of its
half.

Configuration
~~~~~~~~~~~~~

An AXI4-Lite slave on ``aclk`` holds ``ID``, ``CTRL``, ``CLEAR_DEPTH`` and
``STATUS.core_reset``. The counters, ``in_flight``, ``idle`` and ``overflow``
live on ``clk``, beside the events that they count, so a one-cycle event is
never missed. Revision 2 of the top adds ``STATUS.lane_overflow``, eight
sticky bits on ``clk`` beside ``overflow``, each set by its bank writer's drop
strobe. A write of 1 to a bit is registered on ``aclk`` for one ``aclk`` cycle,
and the ``clk`` side clears the bit in the first ``clk`` cycle of that strobe
only, as for ``overflow``, so a drop in that cycle still sets it. Revision 2
reads ``ID`` as 0x48535202. Because ``aclk`` is ``clk`` divided by two with aligned edges,
every path between the two sides is an ordinary synchronous path of one
``clk`` period, and no synchronizer is needed. The core reads ``enable``
between tiles and samples ``CLEAR_DEPTH`` at a tile's first beat. The
registers and the rules for requests that meet are in the interface
(Registers).

Resets
~~~~~~

Each domain has a reset synchronizer behind a wrapper. It is made of two of
the kit's asynchronous-reset flip-flops, which assert at once when the pin
falls and release on the second clock edge after it rises. These two cells are
not on a scan chain. The synchronizer's output does only one thing directly.
It forces the domain's handshake outputs low from the moment the pin falls.

All other registers and every clock-gate enable are reset from a logic reset,
which is the synchronizer's output passed through two further flip-flops of the
same clock. The logic reset therefore asserts and releases on clock edges and
is timed like any other path. The core's logic reset is registered once more
on its way to each lane, and the lane registers it again before use. The
handshake outputs stay forced low until the logic reset has released as well,
so no port takes a transfer while the logic behind it is still in reset. In
``test_mode`` both synchronizers are bypassed, so the scan controls the resets.

The minimum lengths and what each reset alone does are under Resets below.

Clock gating
~~~~~~~~~~~~

Clock gates are the kit's integrated clock gates behind the wrapper
``hsr_clock_gate``, with ``scan_en`` on their test enable. Each sits on a
group of data registers that load together, and its clock must stop in every
cycle in which the group does not load. Every gate's enable is ORed with its
domain's logic reset, so gated registers are clocked during reset and do take
their reset values.

.. list-table::
   :header-rows: 1

   * - group
     - gate
     - clocked only in a cycle in which
   * - beat registers at the pins
     - ``u_span_input.u_input_gate``
     - a beat is accepted
   * - the open tile's clear depth
     - ``u_span_input.u_clear_gate``
     - a tile's first beat moves on from the pins
   * - one entry of the beat ring
     - ``u_beat_ring.g_entry[e].u_gate``
     - a beat is written into that entry
   * - a writer's block table and row counts
     - ``u_allocate_gate``
     - a span or a marker is in the write stage
   * - a writer's bank address and data
     - ``u_write_gate``
     - a span is in the write stage
   * - a writer's hand-off registers
     - ``u_handoff_gate``
     - a marker closes the half
   * - the collector's capture register
     - ``u_collector.u_capture_gate``
     - a lane's word is taken
   * - one word of the readout queue
     - ``u_readout.g_queue[e].u_gate``
     - read data lands in that word
   * - result and skid registers at the pins
     - ``u_output_gate``, ``u_skid_gate``
     - a beat moves into that register
   * - configuration registers
     - ``u_config.u_config_gate``
     - ``CTRL`` or ``CLEAR_DEPTH`` is written
   * - each counter
     - ``u_status`` gates
     - the counter has an event to count
   * - a lane's tile registers
     - ``u_reader.u_tile_gate``
     - ``tile_ready`` is high
   * - the key stage's data, product and key registers
     - ``u_key`` gates
     - a read's data, product or key moves into that stage
   * - one list entry
     - ``u_sorter.g_entry[i].u_gate``
     - a span is inserted and the entry ahead is valid (entry 0: any insert)
   * - the sweep register
     - ``u_sweep.u_entry_gate``
     - a list is loaded or a span is sent
   * - a slice group's broadcast registers
     - ``u_broadcast_gate``
     - a token is sent
   * - a slice group's stage registers
     - ``u_stage_gate``
     - a token is in the broadcast registers
   * - a slice's stored pair
     - ``u_slice.u_state_gate``
     - the slice's depth stage holds a span that covers its sample, or a clear
       token
   * - the result register's two words
     - ``u_result.u_low_gate``, ``u_high_gate``
     - a row is captured, or (low word) word 0 has been sent

The slices' stored pairs are the exception among the enables. Their write
enable is the merge loop's own compare result, which arrives too late for a
gate's latch. Their gate therefore opens whenever the depth stage holds a
covering span or a clear token, and a multiplexer keeps the old pair when the
span does not win.

A gate that stays open where the table says its clock must stop costs power.
For the list entries, the key register, the slices' stored pairs, the
broadcast registers and the beat registers at the pins that is all it does,
because those registers are read only under a valid or state bit of their
own. No port shows such a fault, and no bench run can find it.

Scan
~~~~

The design has full scan, with 37 chains. Each lane has four, and the top has
four on ``clk`` and one on ``aclk``, so no chain crosses a clock. Every chain
has its own ``scan_in`` and ``scan_out`` pin, numbered as in the interface
(Scan and test). Only the four synchronizer flip-flops are left off the
chains. The chains within a level are balanced, and their lengths are planned
from the first synthesis.

At the top each lane chain runs from its ``scan_in`` pin through a plain
register to the lane, and from the lane through another plain register to its
``scan_out`` pin. The scan pins stand on the east edge, so without them a west
lane's chain would cross the die in one cycle, which missed the functional
mode's 30% budget on the scan pins by 87 ps (run r05). The two registers are
chain stages themselves and are not swapped for scan flip-flops, so a lane
chain at the top is two stages longer than in the lane and does not invert
at them.


Pipeline and throughput
-----------------------

The output takes exactly 128 beats per tile, one per cycle. The target of one
tile per 128 cycles is therefore met only if the output never idles, and every
other unit must keep up with it on average.

Pass cost
~~~~~~~~~

The sweep of a pass of ``n`` spans takes ``n`` cycles. The reading and sorting
of the next pass overlap it. Between two passes the lane spends a fixed
overhead: the fill of the pipeline from the list to the slice registers, the
last span's compare and write, the latency of the early-end test, the copy
into the result register and the transfer of the two words. This overhead must
stay at 11 cycles or less, so a pass of ``n`` spans costs at most ``n + 11``
cycles. A pass whose list takes longer to fill than the pass before it takes to
sweep (a row of 30 spans after a row of 2, say) waits for the difference.

The requirement holds each lane to a tile per 128 cycles, not only the
average. At ``LIST_DEPTH`` 13 a row of 14 to 16 spans is cut into a pass of 13
and one of 1 to 3. The short pass's list is complete while the long pass
sweeps, so the reader would start the next row's job only when the sweep takes
that list, and the job's list would need 18 cycles while the short pass sweeps
in 2 to 4. The reader therefore reads ahead. While the sorter holds a complete
list and the sweep has four spans or fewer left of a pass whose clear token
has left, the sweep emits one span a cycle and takes the list within four
cycles. A job of more than four spans then starts reading at once and starts
in the sorter at the take. Its first span reaches the list six cycles after
the job starts reading, two cycles after the latest take, and its reads
outlast the take, so its row and pass are still on the reader's outputs then.
The look-ahead can therefore be five cycles at most. With six, a take could
fall in the cycle of the job's first insert, and the load, which clears the
list, would lose that span.

A lane alone, with each word taken as soon as the handshake allows, takes 72
cycles a tile for four rows of 13 spans and 116 for four rows of 14, 15 or 16.
Of 5,496 tiles of 56 to 64 spans in four rows, the slowest took 117 cycles (rows of 4, 28, 16 and 16 spans)
(run r27).

At ``LIST_DEPTH`` 16, a lane whose four rows each hold 16 spans needs
4 x (16 + 11) = 108 cycles for a tile. This leaves 20 of the 128 cycles for
waits at the collector, where up to eight lanes may offer a word in the same
cycle. An average workload of eight spans per row needs only
4 x (8 + 11) = 76 cycles. Each extra pass costs the overhead again. At
``LIST_DEPTH`` 10, four rows of 16 spans take two passes each and need
4 x (16 + 2 x 11) = 152 cycles, which is why ``LIST_DEPTH`` is chosen with the
workload figure measured at that depth.

Latency
~~~~~~~

A tile that enters an idle block, in which every earlier tile has left, sends
its first result beat a fixed number of cycles after its closing beat. The
figure follows from the registers of the pipeline. It holds when the closing
beat comes after every bank writer has written the tile's spans and
``res_ready`` is high. Cycles in the lane count from the cycle in which the
lane sees the hand-off.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - registers on the way
   * - closing beat to the lane's view of the hand-off
     - 5, or 6 if ``tile_ready`` was low then
     - input, ring entry, the writer's close, ``tile_valid``, the lane's copy
   * - hand-off to the first job
     - 3
     - tile held, reader state
   * - job of ``n`` spans to its complete list
     - ``n + 5``, or 1 for an empty job
     - read, bank, the key stage's three
   * - job to the reader's next job
     - at least ``n + 2``, and once the sweep has taken the list, or, for a
       next job of more than four spans, from the cycle after the list is
       complete, once the pass being swept has left its clear token behind and
       has four spans or fewer left
     - 
   * - span sent to the end of its pass, when its early-end test passes
     - 4
     - broadcast, depth stage, group AND, early end
   * - end token to capture
     - 2
     - broadcast, capture
   * - capture to the next row's end token, with the words uncontested
     - 8
     - words taken 3 and 7 cycles after the capture
   * - capture of the last row to the first result beat
     - 13
     - collector, buffer write and count, readout, queue, output

``tile_ready`` is high every other cycle while a lane waits for a tile, which
is where the spare cycle of the first step comes from.

The sweep takes a list in the first cycle in which the list is complete and
the previous pass has stopped. A row's first pass sends its clear token in the
next cycle, or together with the end token of the row before if that is still
waiting, and its spans follow one per cycle. A later pass of the row sends its
first span in the cycle after the load. A pass of ``n`` spans stops in the
cycle after its last span, unless an early-end test passes first. If the test
of the span at index ``i`` (in sort order) is the first to pass, the pass sends
``min(n, i + 4)`` spans and stops in the next cycle. That test compares each
sample's stored pair, after spans 0 to ``i - 1`` of the pass and every earlier
pass of the row, with the span's (key, tag), and a sample that no span has won
compares as (clear depth, none). A row's end token leaves when its last pass
stops, or 8 cycles after the capture of the row before if that is later.

The first result beat then leaves ``5 + C + 13`` cycles after the closing beat,
one more with the late hand-off, where ``C`` is the capture of the last row of
the lane that finishes last. This holds while that lane's words meet no other
lane's at the collector. Every lane sends eight words per tile, and lanes with
few spans have sent their 56 words about 75 cycles after hand-off. The figure
is therefore used for tiles in which the slowest lane captures its first row
80 or more cycles after it takes the tile and every other lane captures its
last row within 50 cycles, both counted by the rule above.

As an example, lane 0's local row 0 holds 64 spans and no other row of the
tile holds any. Each job waits for the sweep to take the list before it, so
the five passes start their jobs 3, 21, 39, 57 and 75 cycles after hand-off,
and the list of the fifth pass (12 spans) is complete at 92. A full-row span
at depth 1,000 sorts first in it, and the test of the next span passes, so the
pass sends five spans from cycle 93 and stops at 98. The row is captured at
100, and the three empty rows follow every 10 cycles as their words leave, the
last at 130. The first result beat leaves 5 + 130 + 13 = 148 cycles after the
closing beat. Without the early end the pass would send all 12 spans and the
figure would be 155.

The testbench's latency run checks the figure on 24 such tiles, three for each
lane in turn. In them the sort order of spans with negative steps, a tie
broken by tag, a pass whose short successor waits for its sweep, and the clear
plane decide where the passes end early. It measures 134 to 149 cycles, each
at the figure or one more (run r11).

Why the output never idles
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the steady state the four stages each hold a different tile, as the
following sequence of 128-cycle periods shows.

.. list-table::
   :header-rows: 1

   * - period
     - input
     - lanes
     - buffer A
     - buffer B
   * - p
     - tile t + 2 into half A
     - resolve tile t + 1 from half B
     - reads out tile t
     - collects tile t + 1
   * - p + 1
     - tile t + 3 into half B
     - resolve tile t + 2 from half A
     - collects tile t + 2
     - reads out tile t + 1

Four conditions keep this going.

- The input needs 256 spans per tile at eight spans per row, which is two spans
  per cycle on average, and it can take four. A bank's half is free as soon as
  its own lane has read it, so the input of tile t + 2 never waits for the
  slowest lane to finish tile t.
- Each lane resolves a tile within 128 cycles less its collector waits, as
  above. Lanes take a closed half as soon as they are free, so a lane can have
  one row in its result register and the next one swept before its buffer
  starts collecting.
- The collector writes 64 words per tile at one word per cycle, which fits the
  128 cycles that the other buffer spends in readout.
- The output queue covers the read latency at the change from one buffer to
  the other, so the first beat of the next tile follows the last beat of the
  current one in the next cycle.

The two bank halves and the two buffers are the least that allows this.
With a single half, the input of the next tile would wait for the slowest lane.
With a single buffer, collection would wait for the readout.

Workload figure
~~~~~~~~~~~~~~~

The testbench's workload run measures the throughput. It sends 24 tiles of
random rows of 0 to 16 spans at four spans a beat, as fast as ``spn_ready``
allows, every third from the third with one lane of four rows of 16 spans and
the other rows averaging seven, and then 16 tiles of exactly 256 spans (rows of
0 to 16) at two spans a beat and a beat a cycle, with ``res_ready`` held high.
``N`` is computed over each part, as the number of cycles from the last result
beat of the part's first tile to the last result beat of its last tile, divided
by the number of tiles after the first. The run prints it as
``FIGURE tile_cycles N`` for the first part and
``FIGURE tile_cycles_two_spans N`` for the second. The specification's limit
is ``N`` of 128 or less in each. The drift run computes ``N`` in the same way
over 12 tiles sent from an idle block, in which lanes 0 to 3 each hold four
rows of 16 spans and the other lanes none (``FIGURE tile_cycles_four_heavy``),
and over 12 tiles in which one lane holds four rows of 16 and every other row
0 to 2 spans (``FIGURE tile_cycles_one_heavy``). At ``LIST_DEPTH`` 13 all four
figures are 128.0 (run r27).


Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - count
     - macro
     - organization
     - ports
     - size (um)
   * - span bank
     - 8
     - ``fakeregfile_128x64``
     - 128 words of 64 bits
     - one read, one write
     - 8.36 x 33.60
   * - visibility buffer
     - 2
     - ``fakeram7_64x256``
     - 64 words of 256 bits
     - one, read or write
     - 33.25 x 46.80

Every macro sits behind its wrapper, which is the only module that names it.
Both macros have all their signal pins on one long edge, on M4. Neither ships a
usable simulation model, so the project has its own, which registers the read
inside the macro and holds the read data until the next read, as the interface
(Memories) states. The span bank's model also fails the simulation when a read
and a write meet on one address in one cycle, where the real macro's read data
would be undefined. It leaves the first 16 cycles unchecked, because the logic
around it may hold anything until the reset has reached it.

Timing of typical-only views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' Liberty views have a single typical corner, with 218 ps from clock to
read data, and 50 ps of setup and of hold on every input. The kit's own cells
are about 1.45 times slower at SS than at TT and about 0.7 times as slow at FF.
The constraints therefore scale the memories' delay arcs by these factors, on
the side that each makes worse, and add a 10% derate on top, against 5% for the
cells. Setup and hold checks are scaled by the larger of 1 and the factor, and
by the same 10%, so a check is not shortened at FF. This gives the
following estimates.

.. list-table::
   :header-rows: 1

   * - arc
     - TT view
     - SS, late (x 1.45 x 1.10)
     - FF, early (x 0.70 x 0.90)
   * - clock to read data
     - 218 ps
     - 348 ps
     - 137 ps
   * - input setup
     - 50 ps
     - 80 ps
     - 
   * - input hold
     - 50 ps
     - 
     - 55 ps (x 1.00 x 1.10, late)

A memory's outputs go straight into registers, which leaves an estimated
943 - 28 - 348 = 567 ps at SS for the wire and the register's setup. A path into
a memory has an estimated 943 - 28 - 80 = 835 ps for the launching register,
its logic and the wire. The memory path slack report gives the real slack at
both corners (planned).

Why the ports never collide
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A span bank's read and write never address the same word in the same cycle, as
explained under Span banks. The two visibility buffers are single-port, and
each is written only while collecting and read only during its readout, so the
collector and the readout never need the same buffer in the same cycle.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - drives
   * - ``clk``
     - 943 ps
     - 10 ns
     - input, crossbar, banks, lanes, collector, buffers, output, counters
   * - ``aclk``
     - 1886 ps
     - 10 ns
     - AXI4-Lite slave and the configuration registers

``aclk`` is ``clk`` divided by two outside the block. Its rising edges coincide
with every second rising edge of ``clk``, and the two clock trees inside the
block are balanced against each other. The constraints define both clocks on
their ports and time them together. A path from ``clk`` to ``aclk`` is captured
at the next ``aclk`` edge, which may be a single ``clk`` period away, so every
crossing is timed at 943 ps for setup and at the same edge for hold. Which of
the two ``clk`` edges the divider picks does not matter to the block.

The block has two modes. In ``func`` the clocks run at their periods above and
``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks run at 10 ns,
``scan_en`` is 1 and ``test_mode`` is 1. The 37 chains are shifted in parallel
(four per lane, four on ``clk`` and one on ``aclk`` at the top).


Resets
------

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until its assertion has reached every register of its
domain. We count each stage of the reset path at its full depth, in edges of
the domain's own clock, so that the count holds for the assertion and for the
release alike.

.. list-table::
   :header-rows: 1

   * - stage
     - ``rst_n`` (``clk`` edges)
     - ``aresetn`` (``aclk`` edges)
   * - synchronizer, two flip-flops
     - 2
     - 2
   * - logic reset, two further flip-flops
     - 2
     - 2
   * - registered copy on the way to each lane
     - 1
     - 
   * - the lane's own reset register
     - 1
     - 
   * - longest state: a gated register, one edge for the reset to open its
       gate and one for the register to take its value
     - 2
     - 2
   * - total
     - 8
     - 6
   * - required length (interface)
     - 16
     - 16
   * - margin
     - 8
     - 10

Every other register with a reset takes its value on the first edge at which
the logic reset reaches it, and data registers without a reset (list entries,
slice depths, memory contents) are qualified by control registers that do have
one. No state needs more than the gate and the register above.

The required lengths also cover the other clock. ``STATUS.core_reset`` lives
on ``aclk`` and must see the ``clk`` domain in reset. Sixteen cycles of ``clk``
are eight ``aclk`` edges, and one is enough. The ``clk`` side reads ``CTRL`` and
``CLEAR_DEPTH`` over ordinary synchronous paths, so ``aresetn`` needs nothing
more there. The handshakes of each domain are forced low by the synchronizer
from the pin's fall, so they need no cycle of the reset at all. The 16 cycles
of ``aresetn`` are 32 cycles of ``clk``.

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the whole ``clk`` domain: the input register, the beat ring,
the block tables and half states, every lane, the collector, the buffers'
states and counts, the output queue, the counters and the ``clk`` side of
``STATUS``. Every tile in flight is dropped. The contents of the banks and
buffers are left as they were, but no state refers to them any more. The
``aclk`` domain keeps working, keeps ``CTRL`` and ``CLEAR_DEPTH``, and sets
``STATUS.core_reset`` while the core is in reset. After the release, the next
accepted beat starts a tile in half A, and both buffers are collecting. The
rasterizer and dispatch must restart at a tile boundary, as the interface
(Resets alone) requires.

``aresetn`` resets the ``aclk`` domain: the AXI4-Lite slave with any transfer
in progress, ``CTRL``, ``CLEAR_DEPTH`` and ``core_reset``. The core goes on.
Tiles already started complete with the clear depth that they sampled. A
tile may still start in the first few ``clk`` edges after the fall of
``aresetn``, as the interface gives (Resets alone), and after them no new tile
is accepted until software sets ``enable``.

The testbench's resets run applies each reset at exactly its minimum length,
alone and together, from a random state and in every cycle of a transfer, and
makes an access in the first cycle after each release. The four-state reset
simulation checks that no control output is unknown after reset.


Floorplan
---------

The top is 1.5 times as wide as it is high. A spine of top logic and memories
runs north to south down the middle, and the lanes sit on both sides of it in
two rows of four. ``u_lane0``, ``u_lane1``, ``u_lane4`` and ``u_lane5`` are west
of the spine, ``u_lane2``, ``u_lane3``, ``u_lane6`` and ``u_lane7`` east of it,
and the eastern lanes are mirrored so that every lane's pins face the spine.
The sketch is to scale only roughly. Each quadrant holds one pair of lanes, and
the lane of a pair that is next to the spine is called the inner lane::

                          north: spn_*, clk, rst_n
   +-------------------+--------------------------+-------------------+
   |                   | input buffer, crossbar   |                   |
   |  u_lane0, u_lane1 | bank 0          bank 2   |  u_lane2, u_lane3 |
   |                   | bank 1          bank 3   |                   |
   +-------------------+      configuration       +-------------------+
     west: s_axi_*         central channel           east: scan_*
   +-------------------+                          +-------------------+
   |                   | bank 4          bank 6   |                   |
   |  u_lane4, u_lane5 | bank 5          bank 7   |  u_lane6, u_lane7 |
   |                   | buffer A | col | buffer B|                   |
   +-------------------+--------------------------+-------------------+
                          south: res_*

Which lane of each pair is the inner one is set by the floorplan script.

Spine
~~~~~

Spans enter at the spine's north end and pass the input buffer and the
crossbar. The banks stand below the crossbar in a column on each side of the
spine, four a side in lane order, with their pins toward the lanes (the
western column as placed, the eastern one mirrored). The two visibility
buffers stand side by side at the south end, their pins facing a column
between them that holds the collector and the output queue, and results leave
at the south edge. The configuration logic sits where the central channel meets
the spine.

The spine's width is set by its south end. Two buffers of 33.25 um, a halo of
2 um on each side of each, and a column of about 25 um for the collector, the
output queue and hold buffers at the memories' pins come to about 100 um. Its
height is set by its stack: a buffer of 46.8 um and four banks of 33.6 um, each
with its halos, take about 201 um, and the input and crossbar at the north end
take most of the rest. The halos are planned values.

Lanes and die
~~~~~~~~~~~~~

The lane size follows from an estimated 3,800 um\ :sup:`2` of lane cells at the
starting utilization of 54%, which is 7,040 um\ :sup:`2`. The die is two rows
of lanes with a 10 um channel between them, and a core margin of 4.5 um at each
edge, so its height is ``2h + 19``. Across it are four lanes, four channels of
10 um and the 100 um spine, with 4 um margins, so its width is ``4w + 148``.
Setting the width to 1.5 times the height and ``w * h`` to 7,040 gives a lane
of about 59 x 119 um and a die of about 385 x 257 um. The spine's stack of
about 201 um of macros plus the crossbar fits the 248 um between the margins.

These sizes rest on the estimate of the lane's cell area. They are derived
again from the first synthesis, which is recorded in runs/, and the outline
is fixed at RTL freeze.

Outlines at RTL freeze
^^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen (see below), and the outlines follow from its synthesis. The
lane synthesizes to 26,775 cells and 3,887 um\ :sup:`2` of cells. At 54% its
core is 7,198 um\ :sup:`2`. At the planned 58 to 118 aspect ratio, with core
margins of 0.864 um and 1.08 um and the outline on a grid of 1.728 by 2.16 um,
the lane is 60.48 x 125.28 um (7,577 um\ :sup:`2`), and its core of 58.75 x
123.12 um starts at 53.7%.

The top's height holds the two lane rows, the 8.64 um channel between them,
two strips of 8.64 um north and south of the rows for the spine's logic
(run r05) and core margins of 2.16 um: 2 x 125.28 + 8.64 + 2 x 8.64 + 2 x
2.16 = 280.80 um. At 1.5 to 1 the width is 421.20 um, which the 1.728 um grid
makes 421.632 um (1.5015 to 1), so the die is 118,394 um\ :sup:`2`. Four lanes
and two 8.64 um channels between outer and inner lanes leave a spine of
158.98 um.

Channels and feeders
~~~~~~~~~~~~~~~~~~~~

Channels between lanes are plain and at most 10 um wide. The lanes next to the
spine connect to it directly across one channel. An outer lane's wires cross
the inner lane on M6, in the third of its M6 tracks that every lane keeps free.
A lane has 389 pins, so an outer lane needs about 388 feeders (all but
``clk``). Over a lane 119 um high, M6 at its 0.064 um pitch has about 1,860
tracks, of which a third, about 620, are free, so the feeders take about 63%
of them. The free tracks are bands of routing blockage in the lane, and the
lane's pins are placed in the rows of those bands. Because all lanes are the
same cell, an outer lane's wire then runs straight over the inner lane without
a jog.

The 10 um channel between the two rows carries the AXI4-Lite wires from the
west edge and the scan wires from the east edge into the spine.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - signal pins
     - count
     - placed
   * - north
     - ``spn_*``
     - 283
     - within the spine's width, with ``clk`` and ``rst_n``
   * - south
     - ``res_*``
     - 131
     - within the spine's width
   * - west
     - ``s_axi_*``
     - 112
     - at the central channel, with ``aclk`` and ``aresetn``
   * - east
     - ``scan_in``, ``scan_out``
     - 74
     - at the central channel, with ``scan_en`` and ``test_mode``

The north and south pins use the vertical layers. At one pin on every sixth
M5 track (0.288 um), the 285 north pins take about 82 um of the spine's 100 um.
The west and east pins use the horizontal layers. On every second track of M4
and of M6, a 10 um channel offers about 180 places, enough for the 114 west
pins and the 76 east pins.

The lane has all its pins on its spine edge, with its sorter and control next
to them and the 32 slices beyond them in sample order. Each slice keeps its
adder, comparator and registers together, so no depth bus leaves its slice.

The top floorplan check covers halos, keep-outs, channel widths, pin sides
and macro orientation (planned).


Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power grid
     - supply pins
   * - lane
     - M1 to M6, a third of M6 kept free in bands
     - M1 rails, M5 and M6 straps outside the bands
     - M6
   * - top
     - M1 to M7
     - M9 and M8 mesh, M7 straps down to the lanes' M6 pins, the memories' M4
       pins and the spine's rails
     - M9

M8 and M9 carry only power. Bumps on M9 at a regular pitch are the sources for
the static drop analysis.

The limit of 3% static drop per rail is shared between the levels, because
their drops add. The top may lose 2.5% from the bumps to the lanes' supply
pins, and a lane 0.5% from its pins to its cells. The first split was 2% and
1%. At RTL freeze the signed-off lane measured 0.12% (the lane's sign-off on
its final layout, recorded in runs/signoff.csv), so the lane's share was cut
to 0.5%, four times its measured drop, and the top's raised by the same
amount. For the analysis each span bank draws 1.5 mW and each
visibility buffer 3 mW, 18 mW for the ten macros. The cells' power comes from
the activity of the workload run (planned).


Timing budgets
--------------

Ports of the top
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - left inside the block
   * - ``spn_*``
     - ``clk``
     - 380 ps
     - 380 ps (``spn_ready``)
     - 943 - 380 - 28 = 535 ps
   * - ``res_*``
     - ``clk``
     - 470 ps (``res_ready``)
     - 470 ps
     - 943 - 470 - 28 = 445 ps
   * - ``s_axi_*``
     - ``aclk``
     - 850 ps
     - 850 ps
     - 1886 - 850 - 28 = 1008 ps
   * - scan, in ``shift``
     - both
     - 3 ns
     - 3 ns
     - 10 - 3 - 0.028 = 6.97 ns
   * - scan pins, in ``func``
     - both
     - 30% of the period
     - 30% of the period
     - 

Minimum input and output delays are 0. Setup is met at SS (0.63 V, 100 C) with
5% derates and 28 ps of uncertainty, and hold at FF with 8 ps. The port delays
count from the mean arrival of the clock at the registers. A port register far
from its pin would spend the budget on the wire and on its own clock skew, so
every port is registered next to its pin.

Ports of the lane
~~~~~~~~~~~~~~~~~

Every lane port is driven by a register or goes first into one, and so does the
top's side of every lane wire. A path between a lane and the top is therefore
one register, a wire and one register. The result words are the exception at
the top: they pass the collector's 8-to-1 select into its capture register and
have two cycles for it (Collector). The longest is from an outer lane of the
north row to the collector at the spine's south end. It crosses the channel to
the inner lane, about 60 um of that lane and the next channel, and then runs
about 40 um into the spine and 130 um down it, some 250 um in all.

With the kit's M6 resistance and capacitance (about 12 ohm and 0.18 fF per um),
such a wire needs three or four repeaters and takes an estimated 150 ps at SS,
and the launching register and the skew between the top's tree and the lane's
add about 60 ps. We give the top 40% of the period, 377 ps, at every lane port
for its register, its wire and any logic next to them. The lane's constraints
therefore set 377 ps of input and output delay on every signal port, which
leaves 943 - 377 - 28 = 538 ps inside the lane for the path between its pin and
its register. The estimate leaves the top about 165 ps on its worst route.
Flat timing across the hierarchy on run r15 meets setup with 15.3 ps at SS and
hold with 7.6 ps at FF, and the worst paths into and out of the lanes keep
more than 77 ps of setup and 46 ps of hold, so the split holds.

Loops
~~~~~

By a sum of the kit's cell delays at SS, the merge loop (compare, select and
write) takes about 730 ps in RVT, and the depth stage before it about 700 ps in
LVT. With the adder inside the loop it would have taken about 1,500 ps in RVT
and 910 ps even in SLVT. The insertion sorter's compare and shift is the other
single-cycle loop, and its figure comes from the first synthesis (planned).


Vt mix and leakage
------------------

At every level no more than 35% of the cells may be SLVT and at least 30% must
be RVT. The RVT floor comes from the GPU's standby leakage budget. Timing is
closed first with any mix under the SLVT cap, and leakage recovery then swaps
every cell that timing allows to RVT, which takes the mix well past the floor.
Setup at SS, hold at FF and every slew, capacitance and fanout limit must still
hold on the recovered database. Typical-corner leakage is recorded per level
before and after recovery, each figure from the same database as the Vt mix
beside it (``make recovery-figures-hsr_lane`` and
``make recovery-figures-hsr_rev3``). The memories' leakage comes from their
typical-only views and is reported apart from the cells', since the recovery
does not change it.

The merge loop is the reason the depth stage exists. With the adder in the
loop, the slices would have needed SLVT throughout, about 48% of the lane's
cells. The lane placement timing run and the lane Vt mix report check the
result (planned).

Leakage recovery
~~~~~~~~~~~~~~~~

Recovery runs on the routed database of each level, after the top's ECO stage
and before the finish stage. An LVT or SLVT cell is swapped to the RVT cell of
the same name and footprint, whose layout and pins are the same, so no wire is
touched. Clock tree cells keep their Vt, and so do cells that the functional
mode holds constant, whose slews it cannot see. The candidates are taken in
order of setup slack, most first, in batches. After each batch the swapped
cells whose worst slack at SS fell below the margin go back, and a batch that
still breaks a floor is split in halves. Later passes retry the leftover cells
in smaller batches, down to one. The stage fails if setup at SS is below its
floor, if any pin is over its limit, or if hold at FF, checked in a session of
its own, is below its floor.

Setup is timed with the slow corner alone and with the constraints read on
the extracted wires, as sign-off times it. The port delays count from the
clock pin of the register nearest the mean clock arrival, and that register
depends on how the tree is timed when the constraints are read. On the
recovered top, constraints read before the wires or with the fast corner
loaded as well moved the worst setup, a port path, by 4 to 9 ps. Swapped
flip-flops also move the mean arrival a little, so the constraints are read
again on the recovered database and the swaps that fall below the margin
there go back (149 of 7,704 at the top on run r14).

The margins are set on the flow's own timing on extracted wires, which has
read setup below sign-off's on every routed run we compared:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS, flow (ps)
     - setup at SS, sign-off (ps)
     - sign-off above the flow (ps)
   * - r05, top
     - -108.3
     - -73.4
     - 34.9
   * - r06, top
     - +3.8
     - +11.9
     - 8.1
   * - r07, top
     - -60.2
     - -39.6
     - 20.6
   * - r07 with ECO, top
     - +10.0
     - +21.4
     - 11.4
   * - r08, top
     - +10.9
     - +26.5
     - 15.6
   * - r08, lane
     - +42.8
     - +49.9
     - 7.2

Recovery keeps 10 ps of setup in the flow's timing, the margin of the repair
steps. A path that sign-off reads no better than the flow then still meets
setup, and on the runs above sign-off would read at least 17 ps. Sign-off read
hold 0.2 ps (lane) and 0.7 ps (top) below the flow on run r08, and flat timing
across the hierarchy read it up to 2.4 ps below the lane alone. Recovery only
slows cells off the clock tree, but a slower data slew can ask for a longer
hold time at the flip-flop that it reaches, and the top's hold at FF fell from
+12.0 to +11.0 ps on run r14. Hold at FF must therefore stay at 7 ps or more,
which covers both figures with room. Slews are held under 288 ps, 10% below
the kit's 320 ps, as in the ECO stage, because sign-off's extraction read
slews up to 7% above the flow's (run r07).

The flow's figures in the table come from final reports that read the
constraints before the wires, with both corners loaded. Recovery and the
finish stage now read them after the wires, which is closer to sign-off. On
run r14 sign-off read the recovered lane's setup at +15.3 ps against the
stage's +10.0 ps, and its hold at +14.3 ps against +14.6 ps. The top's
recovered layout has not yet had a sign-off timing run.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - cells (estimate)
     - planned at
     - specification's limit
   * - lane
     - 26,000 planned, 26,775 synthesized at freeze
     - ``LIST_DEPTH`` = 13
     - 52,000
   * - top, own cells
     - 16,000 planned, 26,011 synthesized at freeze
     - ten memories, eight lanes
     - 32,000
   * - total placed
     - 8 x 26,000 + 16,000 = 224,000
     - 
     - 

``LIST_DEPTH`` moves the lane's size most, through the two lists and their
comparators. It is set after the first synthesis to the value from 10 to 16
that comes nearest 26,000 cells and still meets the workload figure at that
depth. The first synthesis gave 23,859 cells at 10, 25,378 at 12, 26,500 at 13,
26,931 at 14 and 28,694 at 16 (run r01), so ``LIST_DEPTH`` is 13. The top's own
logic is over its plan, mostly in the eight bank writers' span selects and the
eight-beat ring (run r03); the specification's limit of 1.5 x 32,000 cells
holds.

Planned figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - estimate used here
     - replaced by
   * - lane cells and area
     - 26,000 cells, 3,800 um\ :sup:`2`
     - first synthesis of the lane
   * - lane and die outline
     - 59 x 119 um, 385 x 257 um
     - re-derivation from the first synthesis
   * - workload figure
     - 128 cycles or less
     - workload run
   * - merge loop and depth stage
     - 730 ps and 700 ps
     - lane placement timing run
   * - Vt mix and leakage
     - within 35% SLVT and 30% RVT
     - lane Vt mix report, and the same per level
   * - memory paths
     - 567 ps and 835 ps left at SS (estimates)
     - memory path slack report
   * - lane port split
     - 377 ps top, 538 ps lane
     - flat timing across the hierarchy
   * - static drop
     - within 0.5% and 2.5%
     - drop analysis per level

RTL freeze
----------

The RTL is frozen from commit ``0d0c1d8`` on. Since then one change was made,
for a failing test: the collector's two-cycle assertion, which fired at the
first clock edge of the lane's gate-level runs from a state of all ones, is
written from the grant a cycle earlier (no logic changed, and synthesis gives
the same netlist). Its last changes before freeze
each came from a report of the top's layout: the registers on the lanes' scan
chains at the top, the bank writers' one-hot selects, the collector's
registered lane state with two cycles for result words (all from run r05's
failing paths) and the status counts registered ahead of the counters (run
r06). The outlines derived above (Outlines at RTL freeze) are fixed with it: a
lane of 60.48 x 125.28 um and a die of 421.632 x 280.800 um. From here on a
change to the RTL needs a reason from a report, a review or a failing test, and
the coverage of every bench run together (90% of lines and of branches at each
level) is checked on every landing.

Respin of the top
-----------------

Revision 3's RTL is laid out afresh as the level ``hsr_rev3``, with the
lane's views, the same outline, pins, budgets and modes, and the same stages
as revision 1's top. Its pins are copied from revision 1's placed top
(``flow/pins_from.tcl``), because the pin placer follows the netlist, which
revisions 2 and 3 changed. These respin stages change two things against
revision 1's, each in settings and scripts of their own
(``flow/hsr_respin.tcl``, ``flow/scenes.tcl``, ``flow/spares.tcl``), so the
layout of revision 1's top rebuilds as it was. Releases 1.1 to 1.3 were
earlier uses of the same stages and changes (runs r16 to r26).

Hold repair as sign-off reads it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times each corner in a session of its own, and the memories' derates
follow that corner's role (Timing of typical-only views). The top's repair
stages load SS and FF into one session with one set of constraints, which can
hold only one set of memory derates. They hold the slow one, so at FF a
memory's input hold time reads 50 x 1.45 x 1.10 = 80 ps instead of
50 x 1.10 = 55 ps, and every bank write data, address and enable was padded
for 25 ps that sign-off never asks for. Global route once tried the fast
derates instead, but the routed stage's repair still held the slow ones, found
32 ps of misses at the memories and put in 3,298 buffers, which left shorts
(run r12). The two stages disagreed, and the cure was to make them agree on
the wrong figure.

The respin's clock tree, global route and detailed route stages time two
scenes, each with a mode of its own. Scene ``ss`` has the SS libraries and the constraints read as
the slow role, and scene ``ff`` the FF libraries and the constraints read as
the fast role, so setup is repaired against SS and hold against FF exactly as
sign-off reads each, 8 ps of hold uncertainty included. The three stages read the
same scenes, so nothing that one stage pads is undone or redone by another.
The clock tree stage has no hold repair of its own, but the router's setup
repair pads hold where it finds misses, and in the top's one-session reading
it put 1,432 hold cells at the memories' inputs (run r21), so it reads the
scenes too. The ECO, recovery and finish stages already read hold at FF with
the fast role. The port delays count from the
register nearest the mean clock arrival in every scene that exists when the
constraints are read, where sign-off sees one corner, so the fast scene is
defined and read first, alone. Read second, its reference register lay 23 ps
behind the mean at FF, and 297 hold cells padded result outputs (run r19).

Each end is padded up to the hold margin and no further. By default the
hold repair also pads ends that meet the margin narrowly, which put 5,257
hold cells on run r21's global routes where 945 reach the margin, and took
the result outputs from +12.9 to +46.9 ps at FF. The respin's margin is
8 ps, 2 ps above the top's, since nothing is then kept in hand for the
recovery stage, which keeps hold at FF at 7 ps or more in its own reading.
With 6 ps the recovery stage stopped at +6.17 ps (run r22).

In shift mode the synchronizers are bypassed, and the reset pins reach their
reset and set pins as data, with a minimum input delay of 0. The functional
constraints that the repairs read hold no such check, and release 1.0 met it
by its placement. After the clock tree the respin pads each of these four
pins with the kit's hold buffers until its removal slack in shift mode keeps
15 ps at SS and FF (``flow/reset_removal.tcl``), and the ECO stage reads and
pads them again on the routed wires (``flow/removal_eco.tcl``), since the
routes and the repairs after the clock tree move their arrivals by 20 ps and
more (run r27).

Padding is also cheaper. The kit's hold buffers ``HB1xp67`` to ``HB4xp67``
fall under the platform's ban on fractional drives (``*xp*``), which the
respin lifts for them alone. An ``HB4xp67`` gives about five times the delay
of a ``BUFx2`` at FF (57 ps against 11 ps into a bank's write enable, run r18) in 1.4
times its area. They drive weakly, so the routed stage's
repair keeps slews to the ECO stage's 288 ps, where one ``HB1xp67`` before ten
loads had read 254 ps at SS. The repairs also rebuild logic behind ports and
take port buffers away (five input ports of run r19 met gates directly, which
sign-off fails), so global route puts a ``BUFx2`` back at every port that
then meets anything but a plain buffer, inverter or register, hold buffers
included (320 on run r22).

The respin of run r22 placed 2,108 hold buffers against release 1.1's 8,383.
Every group of them but two cells in the collector pads ends that miss hold
at FF without it (``make hold-groups``). The span inputs are the
largest group of ends on ports. Their minimum input delay is 0 from the
registers' mean clock arrival (integration notes, Pins), while the input
register itself is clocked up to about 25 ps later at FF, through its own
leaf of the tree and the 5% late derate, so each span input register needs up
to about 35 ps of padding before its D pin. The chip must hold every span
input at least until the mean clock arrival, as that budget says, and gets no
more from the block. The memories' inputs need 55 ps of hold at FF after
their clock, which stands 35 to 50 ps behind the registers' mean. The beat
ring's entries are clocked through their own gates about 50 ps after the
input registers that load them, and the bank writers and the readout have
short paths from registers on neighbouring leaves. The collector's two
cells pad ends that read +5.4 ps without them, under the flow's 8 ps margin.
The margin covers the flow's own reading of the wires but not sign-off's
extraction, which read one trunk buffer of the tree 7 ps slower, so the
thinnest hold end at sign-off keeps only +1.1 ps (run r22).

Spare cells
~~~~~~~~~~~

Revision 1's layout has no spare cells, so a change to it needs new base
layers. The respin's base carries one group of spare cells for every 1%
share of the top's synthesized cells, in groups of ten (26 groups, 286 cells
with their ties, for the 26,060 cells of run r20). Each group holds the kinds that a metal-only change
needs.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``TIELOx1``
     - 1
     - holds every input of the group low
   * - ``INVx2``
     - 2
     - inversion, and the select of a multiplexer
   * - ``BUFx4``
     - 1
     - a buffer or a delay
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - any two-input function with the inverters
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a gated term or an enable
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with an inverter, since the allowed set has
       no multiplexer cell
   * - ``SDFHx1``
     - 1
     - a register, on the scan chains
   * - ``TIEHIx1``
     - 1
     - a constant 1

All cells are RVT, named ``spare_GROUP_INDEX`` (``spare_GROUP_tie_low`` for
the tie), and held by ``dont_touch`` so that no repair removes or sizes them.
Their outputs are open, except the flip-flop's. The groups are placed after
global placement (``flow/spares.tcl``). The top's own cells are split by
location into 26 parts of equal count, cutting across the longer side each
time, as the scan chains are, and each group stands at the median point of
its part. The groups therefore stand where the logic is dense: the input
ring and the bank writers at the north end of the spine, the columns of
banks, and the collector and readout at the south end. Over the spine
between the lanes, the farthest own cell lies 87 um (Manhattan) from the
nearest group and the mean is 14 um. Over every own cell, the port and scan
registers by the lanes' far edges included, the farthest is 215 um (run
r20, ``reports/spares.rpt``).

A spare flip-flop takes the most common clock of the flip-flops in its part,
which is ``clk`` in every part, from the clock tree like any register, and
``scan_en`` on its scan enable. Its D input is tied low, and the scan
stitching puts it on its clock's chains like any other scan flip-flop, so a
spare is shifted and captured by the tester before it is ever used, and full
scan holds. The chains on ``clk`` at the top grow from 1,630 or 1,631 stages
to 1,641 or 1,642 with revision 2's 24 new flip-flops and the 26 spares.

The cost is power in the spare flip-flops' clock pins, which switch in every
cycle: 41.4 uW of internal power at TT for the 26 of them, and 0.03 uW of
leakage for all 286 cells (run r20, ``make spare-power``), about 0.05% of the
top's power at default activity. The spares count in the Vt mix, the drop and
the leakage like any cell, and every cell table gives them apart from the
function's cells.

Revision 3
----------

Revision 3 adds ``STATUS[26:24]`` ``first_overflow_lane``: the lane n (row
mod 8) of the first span dropped while ``overflow`` was clear, the lowest n
when several lanes drop in one cycle, held while ``overflow`` stays set,
read as 0 while ``overflow`` is 0, and cleared with ``overflow`` at core
reset. ``ID`` reads 0x48535203. The meeting of a drop with the write that
clears ``overflow`` is given in the interface (Registers, and Requests that
meet). Ports, every other register bit, port timing, modes, scan ports
and the lane are those of revision 2.

Revision 3 is laid out with the respin's stages (Respin of the top), so its
logic is placed and synthesized like any other, and its base carries the
spare groups for a later change in metal alone.

Finding against the spare mix. The groups stand where the synthesized cells
are dense, which is the crossbar and the banks. The register block, whose
status and read logic lies within about 30 x 10 um, had two groups within
20 um of it when revision 3 was made as a change on those spares, which gave
12 of its gates; the other 33 spare cells that it used, its three flip-flops
among them, came from groups 40 to 80 um away (run r24), and weak drivers
over that distance set the placement of the change by slew rather than by
wire. The groups should be placed by function as well, beside the register
block and the ports' registers, and not by share of cells alone.
