r03: input throughput at two spans per cycle, and the list depth
================================================================

The bench's workload run sends 24 random tiles at up to four spans per beat
and then 16 tiles of exactly 256 spans at two spans per beat, with
``spn_valid`` and ``res_ready`` high. The second part is the design review's
case for the bank halves: at two spans per cycle a tile takes exactly 128
input cycles, so the input must never stall.

The first RTL failed it::

    ERROR [workload] clk cycle 5610: tile_cycles_two_spans is 142.60 clk cycles, above 128

Both spans of a beat go to one bank about one beat in eight. That bank's
writer then needs two cycles for the entry and falls one entry behind. It
passed at most one entry per cycle, so at full input rate it never caught up;
the ring of four beats, whose head entry waits for the slowest writer, filled
and ``spn_ready`` fell for a cycle at each such beat, 16 times a tile.

The fix lets a writer pass the next entry in the same cycle when that entry
holds nothing for its bank and does not close a tile, and deepens the ring to
eight beats with ``spn_ready`` set only if at most six are held after the edge
(two more beats can arrive before a low ready acts). A cycle model of the
writers over the bench's traffic gave 2 to 10 input stalls per 100 tiles at six
entries, 0 to 4 at seven and none at eight.

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - ``tile_cycles_two_spans``
     - 142.60
     - 128.00
   * - ``tile_cycles``
     - 128.00
     - 128.00
   * - top cells (synthesis)
     - 20,157
     - 25,570
   * - synthesis timing estimate
     - met, 6 ps spare
     - met, 9 ps spare

The list depth was set to 13 in the same step (run r01 gives the counts). The
bench's model takes the same value. All nine runs pass in Verilator through the
sign-off command and in the simulator (``make test``), and the workload, drift
and two-span figures are all 128.0.

Not checked here: the ring at depths other than eight in RTL, and seeds other
than the nine runs' own.
