r12: the top's added cells, its hold repair and its clock tree
===============================================================

Run r08's top synthesized to 25,993 cells and placed 68,923, taps and fillers
aside. We counted the placed cells by the names that each step gives its
cells (``make cell-kinds``, ``scripts/cell_kinds.tcl``) and found three large
groups and their causes.

.. list-table::
   :header-rows: 1

   * - kind
     - r08
     - r12
     - r13
   * - synthesized logic and registers
     - 25,996
     - 25,897
     - 25,936
   * - slew and load buffers
     - 19,078
     - 3,598
     - 3,566
   * - hold buffers
     - 11,703
     - 8,325
     - 9,222
   * - setup buffers and copies
     - 8,285
     - 1,613
     - 1,685
   * - wire length buffers
     - 2,247
     - 16
     - 14
   * - clock tree, root delay and memory clock buffers
     - 656
     - 819
     - 664
   * - scan enable, port buffers and ties
     - 958
     - 969
     - 959
   * - total
     - 68,923
     - 41,237
     - 42,046

**Crosstalk buffering.** The router's repair also cures nets that switching
neighbours could disturb (``RSZ-9972``, "nets into or over blocks that need
sharper edges"). At placement it inserted 11,040 buffers in 3,611 nets, and
on global routes another 11,235 in 10,395 nets, most of them on the result
words and feeders that cross the lanes. No limit of the design asks for these
cures, and sign-off has no noise analysis, so the top now turns them off
(``noise_repair 0`` in ``flow/hsr.tcl``). Placement then inserts 3,870
buffers, and global route 22. The lane keeps them, since its layout is signed
off as it is. Crosstalk on these nets is not analysed by any check of the
project, which is listed as open in the README.

**Hold padding.** Hold was repaired after the clock tree on placed wires
(5,647 buffers) and again on global routes (6,043), each time to a 12 ps
margin. The routes moved the tree's arrivals by tens of ps, so run r08's
final database had hold paths with 30 to 97 ps to spare behind buffers that
an earlier stage had put in (for example ``u_writer6.count[0][0]`` to
``tile_row_count[0]``, 61 ps with two hold buffers). Hold is now repaired
once, on global routes, to a 6 ps margin, and the routed stage's repair
finishes it on extracted wires. The margin covers the 1.6 ps by which flat
timing read hold worse than the routed stage in run r08.

**Setup after hold.** On global routes, hold repair moved cells aside where
rows were full (``RSZ-9481``, 575 fixes) and left setup at -23 ps after a
repair that had reached +48 ps. A second setup repair after hold, which
removes no buffer, now follows it (+31.5 ps at that stage).

**What failed on the way.** With the crosstalk cures and the double hold
repair gone, the first try repaired hold on global routes with the fast
corner's derates on the memories. The routed stage's repair, which holds the
slow corner's derates, then found 32 ps of hold misses at the memories'
inputs, and its 3,298 new buffers left 72 shorts that stopped extraction in
the ECO stage. Hold on global routes went back to the slow corner's derates.
The second try left 40 shorts on M6 over the west bank column's pin edge,
among the supply vias that join the banks' M4 pins to their M7 straps, where
the result words cross the column ("more nets than tracks"). Global route
now keeps a tenth of M6 in hand, and the third try routed with no violation.

Remaining hold buffers by what they pad (r13): 2,751 inside paths into logic,
1,658 at the span input registers (the ports' minimum delay is 0 against the
registers' mean arrival, and the 5% derates on a 260 ps tree at FF take about
25 ps of it), 1,311 in the beat ring, 1,223 at the banks' write data and 505
at their read addresses (the memories' hold of 50 ps, checked with the slow
corner's derates in the flow, about 25 ps more than sign-off asks at FF), and
the rest spread over the units.

Clock tree
----------

Run r08's clock check read ``clk`` with 211.5 ps from its earliest to its
latest register and ``aclk`` 173 ps behind ``clk``. The clock check
(``make physical-targets``) now also gives local skew, capture less launch on
the worst setup path into every register, by the pair of clocks, and the
lanes' register insertion at the top as the arrival at each lane's clock pin
plus the lane's own mean insertion (208.6 ps at SS).

.. list-table::
   :header-rows: 1

   * - at SS, no derates
     - r08
     - r12
     - r13
   * - ``clk`` registers and memories, min to max (mean)
     - 260.6 to 472.1 (436.1)
     - 252.8 to 478.0 (425.2)
     - 408.9 to 474.2 (425.3)
   * - ``aclk`` registers, mean
     - 609.5
     - 401.0
     - 429.3
   * - local skew ``clk`` to ``clk``, min / max
     - -179.8 / +43.5
     - -168.1 / +60.0
     - -27.6 / +56.0
   * - local skew ``clk`` to ``aclk`` and back
     - +164 and -171 mean
     - -24 and +21 mean
     - +8 and -7 mean
   * - lanes' registers against the top's mean
     - -4.0 to +22.5
     - -4.0 to +8.6
     - -10.1 to +10.2 (run r15)

Two causes were found. ``aclk`` is delayed at its root until its registers'
mean arrival matches ``clk``'s. Each delay buffer was inserted at the port,
inside the central channel's blockage, and measured there; legalized, the six
of run r08 stood far away and put ``aclk`` 190 ps late. Each buffer is now
placed beside the port net's loads and legalized before the next measurement,
and three buffers bring ``aclk`` within 13 ps at the tree stage. The early
end of ``clk``'s spread was two banks and a visibility buffer. Their clock
pins hang from a buffer of their own fed from the net ahead of the nearest
leaf buffer, but the tree's names also mark as leaves buffers that drive
further levels, and two banks were clocked 170 ps ahead of the registers. A
leaf is now a tree buffer that clocks flip-flops itself, and every memory's
clock pin sits 35 to 50 ps behind the registers' mean (r13). The memories'
remaining lateness is their own buffer, and it costs hold at their inputs,
not setup (their paths keep over 40 ps at SS).

Run r13 is r12 with that fix and the M5 and M6 supply mesh of the spine (see
``r13_spine_mesh.rst``). Its routed stage read +79.2 ps of setup and +6.1 ps
of hold, against r12's +61.9 and +6.3 and r08's +12.5 and +12.1.
