Virden-HSR design review
========================

The plan of the block was reviewed before any design work, by working concrete
cases through it and recomputing its budgets. Each fault found is listed below
with its failing case, its severity, the fix that is now in the specification
and the test or run that covers it. The block was reviewed a second time after
the first fixes had changed its architecture, and those cases follow in a
second table.

Tests are named by the testbench's runs (workload, random, resets, capacity,
passes, corners, drift, backpressure, config, depths, latency), the lane rate
run of the lane alone (``make test-lane-rate``), and flow checks by their
reports.
Their outcomes are recorded in runs/, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 40 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Row r ends on its first true early-end result, and two results still in
       the pipeline, computed on row r's state, end row r + 1 after its first
       span, so samples that only later spans cover read uncovered.
     - serious
     - Each early-end result carries its row and pass number, and only a
       result of the current pass can end it.
     - passes
   * - 2
     - A lane with short rows starts tile k + 1 while lane 7 is still on tile
       k, and a single pointer to the tile being resolved sends its row 0 over
       tile k's row 0.
     - serious
     - Each lane word carries its tile's half bit, which names the buffer, and
       each buffer counts its own 64 words.
     - drift
   * - 3
     - With ``res_ready`` held low for 400 cycles, tiles N and N + 1 fill both
       buffers and the words of tile N + 2 overwrite a buffer not yet read out.
     - serious
     - Half A always resolves into buffer A and half B into buffer B, and the
       collector takes a word only while its buffer is collecting that tile
       (the second review moved this hold from the hand-off to the words).
     - backpressure
   * - 4
     - At ``LIST_DEPTH`` 10, a row of ten spans at depth 1000 and two at depth
       100 ends after the first span of its first pass and shows the wrong tag.
     - serious
     - An early end closes only the current pass, and the row's later passes
       always run.
     - passes
   * - 5
     - At two spans per cycle a tile takes 128 cycles to arrive, and halves
       freed only when every lane has finished them give 129.5 cycles per tile.
     - serious
     - Each bank's half is freed as soon as its own lane has read it.
     - workload, with the input limited to two spans per cycle
   * - 6
     - A lane with four rows of 16 spans at 15 cycles of overhead per row
       needs 124 cycles before any collector wait, and 152 with an extra pass
       per row at ``LIST_DEPTH`` 10.
     - serious
     - At most 11 cycles of overhead per pass, including the result transfer,
       a one-row result register per lane, and ``LIST_DEPTH`` chosen with the
       workload figure at that depth.
     - workload, drift, and latency
   * - 7
     - The depth adder, clamp and 37-bit compare in one loop take about
       1,500 ps in RVT at SS, and all-SLVT slices would be about 48% of the
       lane's cells against the 35% cap.
     - serious
     - Each slice registers its clamped depth, and the loop holds only
       compare, select and write (about 730 ps in RVT).
     - lane placement timing run, and the lane Vt mix report
   * - 8
     - Row 5 gets 17 spans, the last one nearest, while its lane's other rows
       are empty, and a fixed 16-slot region drops it. At ``LIST_DEPTH`` 16 no
       row could then exceed the list, so the extra passes were unreachable.
     - serious
     - The four rows of a bank half share its 64 slots in blocks of four,
       handed out on demand, with a block table passed to the lane. A span is
       dropped only when its row has no slot and no block is left.
     - capacity
   * - 9
     - With ``aresetn`` low the configuration gate stays closed, so a clear
       depth of 0x000100 survives the reset, and at power-up the counters and
       an idle lane's registers stay unknown.
     - serious
     - Every clock gate's enable is ORed with its domain's reset.
     - resets, and the four-state reset simulation
   * - 10
     - ``rst_n`` falls just after an edge with ``spn_ready`` and ``res_valid``
       high, and the synchronizer and the registered outputs let three beats in
       and three out while the pin is low.
     - serious
     - The synchronizers assert at once, and their outputs force every
       handshake output low until the logic reset has released.
     - resets
   * - 11
     - ``enable`` defaults to 0 and was sampled at the hand-off, but no tile
       can close while it is 0, so a write of 1 is never seen and the block
       never starts.
     - serious
     - ``enable`` acts at the input between tiles.
     - config
   * - 12
     - With ``first`` 10, depth 100 and step +50, the base at sample 0 is
       -400, and clamping it to 0 makes sample 10 read 500 instead of 100.
     - minor
     - The base is broadcast unclamped in 26 bits signed, and each slice
       clamps after its own add.
     - corners
   * - 13
     - A one-cycle drop strobe on ``clk`` between two ``aclk`` edges leaves a
       sticky bit on ``aclk`` at 0 while the counter reads 1.
     - minor
     - The sticky bit lives on ``clk`` beside the counters.
     - capacity
   * - 14
     - The kit's cells are about 1.45 times slower at SS than at TT, so the
       memories' 218 ps typical clock-to-output with only a 10% derate is about
       80 ps optimistic.
     - minor
     - The constraints scale the memories' arcs by the kit's SS and FF ratios
       on top of the 10%, and every figure through a memory is an estimate.
     - memory path slack report
   * - 15
     - Two buffers side by side and four banks below the lower lanes need
       114 um of height in a 108 um row, with no halo.
     - minor
     - The banks stand above the buffers, four a side, and the spine's width
       and the die's height follow the spine's stack.
     - top floorplan check

The first review also recomputed the following and found them sound: the
64-bit span record and the 283 span pins, the 26-bit depth range, the
(minimum depth, tag) key and the strict win within one pass, spans that cover
no sample, the 7-bit bank address, one tile per single-port buffer, the pin
counts against the edges and the central channel, the feeders of an outer lane
against the free M6 tracks, the port budgets inside the block, the 943 ps
crossings between the clocks, the split of the static drop, the 37 chains in
one clock each, and the total of 224,000 cells.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 40 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The closing beat's four spans all go to bank 3 behind two queued spans,
       and the tile is closed at that beat, so bank 3 hands its half over
       before they are written and they are lost or land in the next tile.
     - serious
     - With the closing beat an end-of-tile marker goes into all eight bank
       queues with the tile's clear depth, and a bank's half closes only when
       its marker reaches the head of its queue.
     - capacity
   * - 2
     - With the hand-off held until a half's buffer had been read out, the
       lanes sat idle during a readout, and a tile whose heaviest lane needed
       more than 128 cycles stalled the output. Lanes 0 to 3 with four rows
       of 16 spans each, the other lanes none, need all 128 cycles of output
       per tile, so any loss in a lane is never recovered.
     - serious
     - A lane takes a closed half as soon as it is free, and only its words
       wait. The collector takes a lane's words for a half only while that
       half's buffer is collecting that tile, and at most eight per lane per
       fill. The lane's reader starts a job of more than four spans up to four
       cycles before the sweep takes the list ahead of it, so a lane with four
       rows of 14 to 16 spans at ``LIST_DEPTH`` 13 needs 116 cycles a tile
       (specification, Pass cost).
     - drift, from an idle block, and the lane rate run
   * - 3
     - The asynchronously asserted synchronizer output reached every
       register's reset and every gate's enable at any point in the cycle, a
       path that static timing could not check, and ready could rise while the
       logic behind it was still in reset.
     - serious
     - The synchronizer output only forces the handshake outputs low. All
       other registers and gate enables use a logic reset through two further
       flip-flops, registered once more to each lane, and the handshakes stay
       forced low until it has released. Because the logic reset now asserts
       synchronously, static timing covers it.
     - resets
   * - 4
     - Software writes ``CLEAR_DEPTH`` after tile N's first beats, meant for
       tile N + 1, but with ``res_ready`` low tile N reaches its hand-off after
       the write and takes the new value.
     - serious
     - The clear depth is sampled when a tile's first beat is accepted and
       travels with the tile in its marker.
     - backpressure
   * - 5
     - ``rst_n`` falls in the middle of a tile, the rasterizer carries on with
       the rest of it, and the block takes those beats as a whole new tile,
       while dispatch sees a truncated tile.
     - serious
     - After ``rst_n`` the rasterizer restarts at a tile's first beat and
       dispatch discards a partial tile, and ``STATUS.core_reset`` tells
       software, as the interface (Resets alone) states.
     - resets, and the interface rule
