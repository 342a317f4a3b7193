r04: first clock trees, routing and GDS of both levels
======================================================

Both levels were taken from placement through clock tree, global and
detailed routing, fill and GDS, and judged by full sign-off runs on scratch
configurations while the design description was still being written. The
lane was first built at ``LIST_DEPTH`` 16 (L1 to L5), then at 13 (L6). Timing
below is the flow's own report on extracted wires; hold is at FF with the
fast corner's memory derates. Excerpts of the router's logs are in
``tools/logs/`` and of the sign-off reports in ``runs/excerpts/``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - what it showed
   * - L1
     - lane
     - GDS
     - +31.7
     - +9.1
     - 0
     - 0
     - 32,858
     - two port nets went straight into gates: no buffer at the port
   * - L2
     - lane
     - GDS
     - +28.3
     - +9.0
     - 0
     - 0
     - 32,987
     - 122 DRC markers V1.S.3 from rail-to-M5 vias beside the router's V1
   * - L3
     - lane
     - GDS
     - +26.6
     - +3.5
     - 0
     - 0
     - 33,012
     - M2 rails with M1 to M2 to M5 vias: DRC clean
   * - L6
     - lane, depth 13
     - GDS and views
     - +42.8
     - +13.2
     - 1
     - 0
     - 30,848
     - routes clean; the current lane
   * - T1
     - top
     - clock tree
     - 
     - -72
     - 
     - 
     - 
     - hold repair ran out of buffers: memory clock pins on register leaves
   * - T2
     - top
     - route
     - 
     - 
     - 278 to 11
     - 1,860
     - 
     - violations on the west banks' pin edge
   * - T3
     - top
     - GDS
     - +28.4
     - +10.9
     - 10
     - 0
     - 43,380
     - 392 cells more than 30 um from a tap
   * - T6
     - top
     - GDS
     - +23.0
     - +12.1
     - 21
     - 0
     - 54,893
     - drop 6.1% on VDD and 9.9% on VSS with M8 and M9 every 43.2 um
   * - T7
     - top
     - GDS
     - +11.4
     - +12.1
     - 90
     - 0
     - 59,655
     - drop 1.96% VDD and 2.24% VSS with straps every 10.8 um
   * - T8
     - top, depth-13 lane, eight-beat ring
     - detailed route
     - +22.2 (global route)
     - +1.4
     - 100
     - 2,496
     - 59,228
     - the spine's densest column no longer routes

Causes and fixes, in order:

- Hold at the top (T1). The memories' clock pins hung on register leaves saw
  42 ps of wire at 108 ps of slew (``u_bank5.u_macro/rclk`` at 525.8 ps
  against about 430 ps for the registers), and ``aclk`` arrived about 165 ps
  before ``clk``. Each memory now gets a clock buffer of its own beside its
  pins, fed from the net above the nearest leaf, and ``aclk``'s root is delayed
  to ``clk``'s mean latency (within about 5 ps). Hold then met with 3,785
  buffers, about five for each memory input.
- Memory pin access (T2). 1,281 of 1,860 violations sat at x = 152.06 um, the
  west banks' pin edge, where vias from M5 onto the pins hit the supply
  stripes inside the macro. An M5 keep-out 0.1 um either side of each pin edge
  removed them, and easing M5 to M7 at global route cut the overflow from 278
  to about 10.
- Taps (T3). Taps under the channel blockages and pin zones had been deleted.
  Rows under hard blockages are now cut before taps are placed.
- Drop at the top (T6 to T7). With bumps every 43.2 um and straps at that
  pitch the banks saw 6 to 10%. Straps every 10.8 um on M8 and M9, and bumps
  on the crossings of their own net's straps, brought VDD to 1.96% and VSS to
  2.24%, still over the top's 2% share at ``u_bank7.u_macro``, whose VSS pins
  meet a single M7 strap.
- Routing of the top (T8). After the eight-beat ring the spine's logic grew by
  a quarter. Detailed routing left 2,496 end-of-line violations on M2 to M5
  along x = 198 to 200 um, an M7 strap column in the densest part of the
  spine, and extraction refused the layout. Run r05 gives the spine more
  area.

The lane's sign-off on L4 passed drc, lvs, routing, slack (+33.2 ps setup,
+11.5 ps hold), electrical, clocks and sdc; on L6, with the bench, it also
passed bench, coverage, rtl, equiv, crossings, power (5.55 mW) and ir (0.12%),
with a clock latency of 202 ps and 30 ps of skew. The top's T7 run passed
slack, electrical, clocks, sdc, routing, grid, macros, placement, crossings
and equiv, and failed ir (VSS 2.24%), structure (unlisted constant AXI4-Lite
responses and unread address and data bits) and lvs, whose GDS had placed the
four mirrored lanes a lane's width off: the stream script had passed the
lane's LEF by a path relative to the wrong folder. Both are fixed in the
flow; neither was judged again on T7.
