r11: the benches against the surviving mutants
==============================================

Run r08's mutants checks left the top at 24 of 30 in the draw over all
modules, where 26 are needed, and 17 of 20 in control logic. The lane had 26
of 30 and 19 of 20, but one of its 26 (``idle`` held by
``'reader_busy | key_busy'`` stuck at 1) is caught only by the lane's own
bench, which does not count at a release, so the lane's main bench alone had
25. No RTL file has changed since, so the draw is the same.

Three survivors change only when a tile's results come out: a bit of lane 7's
sort key, lane 6's early-end register held at 0 and, in the lane's draw, one
slice that never agrees to an early end. No bench run bounded a tile's
latency. A fourth leaves bank 0's read enable on while lane 0 is idle, where
it reads the slot after the lane's last read while the writer refills that
half. The bank's simulation model returned the old word for a read that met a
write, so nothing showed. The rest hold a clock gate open, hold a result bit
that is always 0 at 0, or change nothing that reaches a port.

The fix is in the specification and the benches, and the RTL is unchanged. The
specification now gives the latency of a tile that enters an idle block
(Pipeline and throughput, Latency): 5 cycles from the closing beat to the
lane's hand-off, one more if ``tile_ready`` was low, then the passes with
their early ends, and 13 cycles from the slowest lane's last capture to the
first result beat. The reference model computes it from each lane's passes,
sort order and stored state, and the new run ``+test=latency +seed=11`` (in
both design files) checks it on 24 tiles, three for each lane in turn. The
span bank's model fails a run when a read and a write meet on one address in
one cycle, after its first 16 cycles, and the capacity run refills each half,
two banks at a time, in the cycles right after its lane's last read. The
specification's Span banks and Clock gating sections state that a bank is read
only for a span that its lane asked for, and when each gated group's clock
must stop.

The new checks were seen to fail on hand-made copies of the mutants in a
scratch folder, which are not committed. With no early end in any lane, all 24
tiles of the latency run failed: the sort and clear-plane tiles took 155
cycles against 148 or 149, and the sweep-bound tiles 143 against 134 or 135. With the sort key's bit 15 held at 0 in every lane, the eight sort tiles
took 153. With every bank's read enable held on, the refill tiles made each of
the eight banks meet its writer, in the simulator and in Verilator from
zeros, ones and random starts. A short bench of the bank model alone fails on
a read and a write of address 9 in one cycle, and passes when the addresses
differ or when they meet within the first 16 cycles.
In the mutants runs themselves::

    26,all,caught,"test=latency,seed=11","rtl/hsr_lane_key.sv:78: u_lane7.u_key.step_wide[15] stuck at 0 in 'step_wide * {21'd0, last}', ..."
    16,all,caught,"test=passes,seed=5",rtl/hsr_span_bank.sv:13: u_lane0.u_reader.bank_read_enable stuck at 1 at pin ren_in of u_bank0.u_macro
    97,control,caught,"test=latency,seed=11",rtl/hsr_lane_sweep.sv:173: u_lane6.u_sweep.early_end stuck at 0
    16,all,caught,"test=latency,seed=11",rtl/hsr_lane_slice.sv:95: g_group[1].u_group.g_slice[5].u_slice.at_or_below stuck at 0   (lane)

    ERROR [latency] clk cycle 2856, 2692.265 ns: tile 7: first result beat 154 cycles after the closing beat, expected 148 or 149
    %Error: fakeregfile_128x64.v:39: Assertion failed in hsr_tb.dut.u_bank0.u_macro: fakeregfile_128x64: read and write of address 4 in one cycle

In the mutants run the passes run meets the collision first, in its first
tile. The reader's block and slot registers have no reset, so the address that
lane 0 leaves standing before its first tile comes from the start state.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - what it changes
     - test
     - r08
     - r11
   * - top 6, lane 1's key register gate held open
     - power only
     - none can see it
     - survived
     - survived
   * - top 7, ``res_data[110]`` from the skid register held at 0
     - nothing, the bit is always 0
     - 
     - survived
     - survived
   * - top 16, bank 0's read enable held on
     - a read while idle meets the writer
     - bank model check, refill tiles
     - survived
     - caught (passes)
   * - top 21, lane 5's list entry 12 gate held open
     - power only
     - none can see it
     - survived
     - survived
   * - top 25, a stored-pair gate of lane 2 held open
     - power only
     - none can see it
     - survived
     - survived
   * - top 26, lane 7's sort key bit 15 at 0
     - latency
     - latency run, sort tiles
     - survived
     - caught (latency)
   * - top 91, the pins' beat register gate held open
     - power only
     - none can see it
     - survived
     - survived
   * - top 97, lane 6 without early end
     - latency
     - latency run
     - survived
     - caught (latency)
   * - top 100, lane 4's end row and half loaded at every pass end
     - nothing at the ports
     - 
     - survived
     - survived
   * - lane 4, slice 7's ``candidate`` without reset
     - nothing at the ports
     - 
     - survived
     - survived
   * - lane 11, next block 8 instead of 0 after a row's last block
     - the read address while the read enable is low
     - 
     - survived
     - survived
   * - lane 16, slice 13 never agrees to an early end
     - latency
     - latency run
     - survived
     - caught (latency)
   * - lane 19 and 100, broadcast gates open outside reset or always
     - power only
     - none can see it
     - survived
     - survived

Why the rest survive. Each clock gate left open loads its group in cycles in
which nothing reads it, since those registers are read only under a valid or
state bit of their own (specification, Clock gating). The collector writes a
sample's bits 14 to 12 as 0 and writes every word of a buffer before it is
read, so the skid register never holds a 1 in bit 110. The end row and half
of top mutant 100 are read only while an end token waits, and no pass can stop
then, because the next row's clear token waits with it. A slice's ``candidate``
drives only its stored pair's gate, which the reset opens anyway, and the
token that it follows is reset at the same edge. Lane 11's fault sits in the
next-block search at block 7 and shows only when a row has no block left. The
reader then keeps block 8 instead of 0, and that is only the address that
stands while ``bank_read_enable`` is low. For each of these, a copy with the
fault held in every lane passes all eleven runs in the simulator, and the
lane's copies pass its own bench too. None of this is a proof.

.. list-table::
   :header-rows: 1

   * - draw
     - needed
     - r08
     - r11
   * - top, all
     - 26 of 30
     - 24
     - 26
   * - top, control
     - 14 of 20
     - 17
     - 18
   * - lane, all
     - 26 of 30
     - 26 (25 by the main bench alone)
     - 27 (26 by the main bench alone)
   * - lane, control
     - 14 of 20
     - 19
     - 19 (16 by the main bench alone)

The runs were ``signoff run signoff/hsr_lane.toml -j 4 --only
design,bench,mutants`` and the same for ``signoff/hsr.toml``. The top's first
run failed its mutants check on one item only, the open item in
``signoff/pending`` that no longer failed. The row was removed and the top run
again, and its mutants check passed (3 of 3 items) with the same verdict for
every mutant. The eleven bench runs take 1.6 s and 2.1 s together in the top's
two runs and 1.8 s in the lane's (limit 40 s), and ``make test`` passes.

Not checked here: gate-level simulation and coverage, which the runs left out,
though the bank model's check also applies to gate-level runs. The latency
figure covers only a tile that enters an idle block with one lane slower than
the rest by the margins the specification gives. Because of the hand-off's
phase the check accepts the figure or one more, so a fault that adds a single
cycle to a tile whose hand-off came late would pass. The bank model leaves its
first 16 cycles unchecked. The lane's ``idle`` mutant is still caught only by
the lane's own bench.
