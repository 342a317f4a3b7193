r01: first synthesis and the list depth
=======================================

Both levels were synthesized at full size at SS with RVT and LVT cells
(``make synth``), the lane at ``LIST_DEPTH`` 16 and the top with the lane as a
black box. Both met 943 ps by the synthesis estimate, with 2 to 8 ps to spare,
because synthesis trades the rest of the slack for area.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells (buffers and ties aside)
     - registers
     - RVT / LVT / SLVT
     - area (um2)
   * - hsr_lane, LIST_DEPTH 16
     - 28,694
     - 28,689
     - 6,739
     - 83.4 / 16.6 / 0 %
     - 4,179
   * - hsr, own cells
     - 20,237
     - 20,226
     - 5,054
     - 96.9 / 3.1 / 0 %
     - 3,017

The lane was then synthesized at every list depth in a scratch folder
(``make synth-hsr_lane LIST_DEPTH=N BUILD=...``):

.. list-table::
   :header-rows: 1

   * - LIST_DEPTH
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - cells
     - 23,859
     - 24,827
     - 25,378
     - 26,500
     - 26,931
     - 27,768
     - 28,694

Depth 13 comes nearest the planned 26,000 cells and is the one chosen. Rows
of 14 to 26 spans then take two passes; with 5 to 6 cycles of overhead per
pass (measured on the lane alone) that costs far less than the 11 cycles that
the throughput budget allows.

The register policy of synthesis keeps every register. Without it the
replicated broadcast registers and the per-slice tag copies, which keep the
fanout of the merge loop's sources low, are merged again (26,123 cells at
depth 16). The top is 24% over its planned 16,000 cells, mostly in the eight
bank writers (1,544 cells each, most of it the 16-to-1 select of a 64-bit
span) and the beat ring (2,695). The locked bound is 1.5 times 32,000.

Not checked in this run: timing with real wires and clocks, and hold.
