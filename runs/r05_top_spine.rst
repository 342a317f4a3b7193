r05: a wider spine for the top, and the lane's sign-off
=======================================================

Run r04's T8 showed that the spine no longer routed once the eight-beat ring
had grown the top's logic by a quarter. The lane rows now stand 8.64 um in
from the die's north and south edges. At 1.5 to 1 that makes the die 17 um
taller and 26 um wider, and all of the extra width goes to the spine
(131.3 to 290.3 um, 159 um wide against 136). Nothing else changed. The run is
``make gds-hsr`` on the lane of run r04's L6, with the top at ``LIST_DEPTH``
13 and the eight-beat ring.

.. list-table::
   :header-rows: 1

   * - 
     - T8 (r04)
     - T9 (this run)
   * - die (um)
     - 395.7 x 263.5
     - 421.6 x 280.8
   * - overflow at global route
     - 100
     - 45
   * - detailed route violations
     - 2,496
     - 0
   * - setup WNS / TNS at SS (ps)
     - +22.2 at global route
     - -108.3 / -5,588.5, extracted
   * - hold at FF (ps)
     - +1.4 at global route
     - +12.2, extracted
   * - cells (taps and fillers aside)
     - 59,228
     - 65,819

The routing is fixed, but the wider die lengthens every path that crosses it.
The worst paths after routing (the flow's report on extracted wires)::

    u_lane0 -> scan_out[0] (output port, func mode)                -108.3
    u_writer0.token_entry[2] -> u_writer0.write_data[13]            -93.1
    u_lane3 -> u_collector.capture_data[19]                         -81.0
    scan_in[0] -> u_lane0                                           -79.5

The sign-off command's timing run on this layout (``--only
slack,electrical,clocks``, excerpt in ``runs/excerpts/top_timing_r05.txt``)
gives -73.4 ps over 140 of 15,040 endpoints (3.0 ns in all) and -87.1 ps at
7 scan outputs, hold met at FF, clocks passing, and 7 pins of one net over the
slew limit (0.441 ns against 0.32 ns).

The scan ports stand on the east edge at the central channel, so a west
lane's chain crosses the whole die, about 290 um, after some 390 ps inside the
lane (its clock tree included); in func mode they keep the specification's 30%
budget. A bank writer's 32-to-1 span select from the eight-beat ring, and the
far lanes' 208-bit result words, which enter the collector's capture
register with no register at the spine's edge, are the other two. All three
need RTL or floorplan changes (a register stage where the result words and
scan wires enter the spine, a split of the writer's select over two cycles,
scan pins for each half of the die), and the layout must be redone after
them. None was tried in this session.

The lane passes its full sign-off on its L6 layout, apart from mutants at the
time of the run (25 of 30; 26 of 30 with the lane bench added since): setup
+49.9 ps at SS, hold +12.9 ps at FF, 5.50 mW at the workload, drop within its
1% share, DRC and LVS clean. Its Vt mix is 0% SLVT, 18.9% LVT and 81.1% RVT,
and the top's own cells are 0%, 24.1% and 75.9% (``make vt-mix``), so no
recovery to RVT was needed; leakage at TT is 9.2 uW per lane and 29.3 uW for
the top's own cells, with 1,289 uW in the ten memories (``make leakage``).
Leakage before and after a recovery step is therefore one figure, not two.
