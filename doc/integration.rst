Virden-HSR integration notes
============================

Virden-HSR sits between the rasterizer and shading dispatch of one shader
cluster, and the GPU has four of them. Spans arrive on the north edge from the
rasterizer, resolved tiles leave on the south edge for dispatch, the
configuration port on the west edge connects to the cluster's AXI4-Lite bus, and
the scan pins are on the east edge. The ports and the register map are given in
the Virden-HSR interface, and the function and budgets in the Virden-HSR
specification. These notes list what the chip has to provide around the block.

Clocks
------

The block has two clock pins. ``clk`` runs at 943 ps. ``aclk`` runs at
1886 ps and must be ``clk`` divided by two outside the block, with its rising
edges coinciding with every second rising edge of ``clk`` at the pins. Either
of the two ``clk`` edges may be the one that the divider follows.

The block's own constraints time the two clocks together as one synchronous
pair, and the paths between the AXI4-Lite slave and the core are ordinary
paths of one ``clk`` period with no synchronizer. The two trees inside the
block are balanced against each other. The chip must therefore balance its own
trees up to the two pins as well, and must not declare the clocks asynchronous
or cut the paths between them. Any offset between the arrival at ``clk`` and
at ``aclk`` adds directly to the setup or hold of those paths, which carry only
the block's 28 ps of setup and 8 ps of hold uncertainty. An expected offset has
to be agreed and added to the block's constraints as uncertainty.

In scan shift both clocks run at 10 ns, and no chain crosses from one clock to
the other. A chain inverts once per scan flip-flop, since each passes its
inverted output to the next. A lane's chain also passes one plain register
after its ``scan_in`` pin and one before its ``scan_out`` pin at the top, which
add two cycles and no inversion, so the tester takes chain lengths from the
top's chain report, not the lane's.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low and asynchronous at the pin, and each has its synchronizer
inside the block, so the chip may assert and release them at any time. Each
must be held low for at least the minimum length given in the interface
(Clocks and resets), counted in cycles of its own clock, with the clock
running. The specification (Resets) shows how the lengths were derived and
what margin they carry. In ``test_mode`` the synchronizers are bypassed and the
reset pins act through scan.

From the moment a reset pin falls, every handshake output of its domain is low,
and it stays low until the logic behind it has left reset.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The two resets may be used separately.

``rst_n`` alone drops every tile in flight and clears the counters and the
``clk`` side of ``STATUS``. ``CTRL`` and ``CLEAR_DEPTH`` keep their values, and
the configuration port keeps working throughout. ``STATUS.core_reset`` is set
while the core is in reset and stays set until software clears it.

``aresetn`` alone returns ``CTRL`` and ``CLEAR_DEPTH`` to their reset values and
ends any AXI4-Lite transfer in progress. The AXI4-Lite master must be reset with
it, as the protocol expects. Tiles already started complete with the clear
depth that they sampled, and because ``enable`` is 0 again, the block accepts
no new tile until software sets it.

Neighbours after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The span stream marks only the last beat of a tile, so after ``rst_n`` the
block takes the next beat it accepts as the first beat of a new tile. The
rasterizer must therefore restart at the first beat of a tile, and dispatch
must discard any tile of which it has not yet seen ``res_last``. To make sure of
both, ``rst_n`` must also reset the rasterizer's output stage and dispatch's
input stage, so that a tile cut short by the reset is dropped on all three
sides. Software can tell from ``STATUS.core_reset`` that the core was reset,
and must then have any tile that had not fully left sent again.

Start-up
~~~~~~~~

After both resets have been released, software reads ``ID``, writes
``CLEAR_DEPTH`` if the default of 0xFFFFFF is not wanted, and then sets
``CTRL.enable``. The block accepts spans only from then on. The rasterizer may
hold ``spn_valid`` high before that, and the beat waits.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``spn_*``, ``clk`` and ``rst_n``, within the spine's width
   * - south
     - ``res_*``, within the spine's width
   * - west
     - ``s_axi_*``, ``aclk`` and ``aresetn``, at the central channel
   * - east
     - ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``, at the central
       channel

Signal pins on the north and south edges are on vertical layers and those on
the west and east edges on horizontal layers, all at or below M7. Their exact
positions are in the block's LEF. Every port is registered next to its pin.
The chip's side of each interface must stay within the input and output delays
that the specification (Timing budgets) assumes, counted from the mean clock
arrival.

The block was signed off with these port delays, counted from the mean clock
arrival at its registers, and with minimum input and output delays of 0. The
SDC of each mode in the hand-off views states them as numbers.

.. list-table::
   :header-rows: 1

   * - interface
     - mode
     - clock
     - input delay
     - output delay
   * - ``spn_*``
     - ``func``
     - ``clk``
     - 380 ps
     - 380 ps (``spn_ready``)
   * - ``res_*``
     - ``func``
     - ``clk``
     - 470 ps (``res_ready``)
     - 470 ps
   * - ``s_axi_*``
     - ``func``
     - ``aclk``
     - 850 ps
     - 850 ps
   * - ``scan_in``, ``scan_out``
     - ``shift`` (both clocks at 10 ns)
     - ``clk`` or ``aclk``
     - 3 ns
     - 3 ns

``rst_n`` must be held low for at least 16 cycles of ``clk`` and ``aresetn``
for at least 16 cycles of ``aclk``.

The 37 scan chains, as stitched at the top and flushed on the final netlist
of release 1.3.1 (run r27), with those of earlier releases (run r15 and the
release records):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - stages
   * - ``scan_in[0]`` to ``scan_in[31]``, four through each lane
     - ``clk``
     - 1,550 (16 chains) or 1,551 (16), each with the two plain registers at
       its pins; 1,550 (24) or 1,551 (8) in releases 1.0 to 1.3
   * - ``scan_in[32]`` to ``scan_in[35]``
     - ``clk``
     - 1,642; in release 1.0, 1,630 (one) or 1,631 (three); in revision 2,
       ``scan_in[32]`` has 1,647; in the respin and release 1.3, 1,641
       (three) or 1,642 (one)
   * - ``scan_in[36]``
     - ``aclk``
     - 127; 119 in release 1.0

Release 1.3.1
-------------

Release 1.3.1 is revision 3's RTL with the lane's reader reading ahead
(specification, Pass cost), laid out afresh as the level ``hsr_rev3`` with
the respin's stages. Function, registers and ``ID`` (0x48535203) are those
of release 1.3. A lane with four rows of 14 to 16 spans now resolves a tile in
116 cycles, so four such lanes keep the output at a tile per 128 cycles. For
the chip it differs from release 1.3 only in these points:

- Ports, pin shapes and order, outline, supply pins, port budgets and modes
  are those of every release. The sign-off of revision 3 checks them against
  revision 1's placed DEF, and the lane's abstract is the same as before.
- Every layer of the top and of the lanes is new, the base layers included,
  so a metal-only change made for release 1.3 does not apply. The top carries
  spare groups of its own (specification, Spare cells).
- The scan chains are stitched anew by location, so the tester's chain
  lengths are those in the table above for release 1.3.1.
- The views are new files of the same names, in ``build/hsr_rev3/views/``
  (``make views-hsr_rev3``). Their timing models are written from
  OpenROAD's extraction, as release 1.3's were, and every arc may differ
  from release 1.3's with the new layout, so the chip times the block with
  these files.

Earlier releases
----------------

Releases 1.1 to 1.3 hold the lane before read-ahead. Commit ``91e9225``
builds them, and the make targets named below are those of that commit.

Revision 2 (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 of the top adds per-lane overflow bits to ``STATUS`` and reads
``ID`` as 0x48535202 (interface, Registers). It was made as an ECO on the
layout of release 1.0, and for the chip it differs from release 1.0 only in
these points:

- ``scan_in[32]`` passes 16 more flip-flops and ``scan_in[36]`` 8 more, so the
  tester's chain lengths change as in the table above. The chains still
  invert once per stage.
- The views are new files of the same names, in ``build/hsr_rev2/views/``
  (``make views-hsr_rev2``). Ports, pin shapes and order, outline, supply
  pins, port budgets and modes are those of release 1.0, and the lanes are
  the same layout.
- Software that tells the revisions apart reads ``ID``.

Respin (release 1.2)
~~~~~~~~~~~~~~~~~~~~

The respin is revision 2's RTL in a fresh layout of the top, with the same
lanes. For the chip it differs from release 1.1 only in these points:

- The chains on ``clk`` at the top are rebalanced with revision 2's new
  flip-flops and the spare flip-flops, as in the table above. They still
  invert once per stage, and every spare flip-flop is a stage of a chain.
- The base layers carry 26 groups of spare cells (specification, Spare
  cells), named ``spare_*``, for a later change in metal alone.
- The views are new files of the same names, in ``build/hsr_respin/views/``
  (``make views-hsr_respin``). Ports, pin shapes and order, outline, supply
  pins, port budgets, modes and ``ID`` are those of release 1.1, which the
  respin's sign-off checks against release 1.1's DEF.

The span inputs' minimum input delay of 0 is padded inside the block by up to
about 35 ps at FF, and the chip must still meet it as stated above.

Revision 3 (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3 adds ``STATUS[26:24]`` ``first_overflow_lane`` and reads ``ID`` as
0x48535203 (interface, Registers). It was made on release 1.2's final
database by rewiring spare cells and routing alone: no cell was added,
removed, moved or resized, and the layers V0 and V3 to Pad are those of
release 1.2. For the chip it differs from release 1.2 only in these points:

- Ports, pin shapes and order, outline, supply pins, port budgets, modes and
  the abstract are those of release 1.2; the sign-off of revision 3 checks
  them against release 1.2's DEF. The LEF is written anew from the same
  layout and holds the same lines as release 1.2's, with the supply pins
  listed first.
- The scan chains keep their order and lengths. The three spare flip-flops
  that now hold the field stay where they were on their chains, so a chain
  still inverts once per stage and the tester's lengths are those of the
  respin in the table above. What they shift out now depends on the field.
- The views are new files of the same names, in ``build/hsr_rev3/views/``
  (``make views-hsr_rev3``).
- Software that tells the revisions apart reads ``ID``.

Timing arcs. Revision 3's timing models are written from the parasitics of
OpenROAD's extractor, which its final stage uses since it reads long wires
and diagonal coupling as the sign-off command does. Release 1.2's models were
written from the router's own extraction. ``make arcs-hsr_rev3`` writes
release 1.2's SS and FF models again from the first extraction and compares
each arc at 20 ps of transition and 10 fF of load, 0.5 ps being counted as a
move (``scripts/lib_arc_diff.py``; reports in ``build/hsr_rev3/reports/``).
On the session build of run r24:

- Against release 1.2's models with the same extraction, the change moves
  only the ``aclk`` ``minimum_period``, from 1,114 to 1,291 ps at SS and from
  557 to 645 ps at FF, and ``spn_ready``'s clock-to-output by under 1 ps. The
  period of ``aclk`` is 1,886 ps. The longest ``aclk`` register path is now
  the read of ``STATUS[24]``: from ``u_config.read_word[3]`` through the read
  multiplexer and two spare gates to ``u_config.s_axi_rdata[24]``, with
  595 ps of slack at SS where release 1.2's longest had 778 ps
  (``build/hsr_rev3/aclk_paths.txt`` and ``build/hsr_respin_rcx/aclk_paths.txt``).
  Every other port arc is within 0.5 ps of release 1.2's.
- Against release 1.2's files as handed off, 2,291 of 2,328 arcs at SS and
  2,309 at FF differ by more than 0.5 ps, by -23 to +25 ps at SS and -18 to
  +23 ps at FF, from the extraction alone; the largest is ``scan_out[13]``'s
  clock-to-output. The chip should time the block with release 1.3's files.
  Release 1.0 to 1.2's models stand as released and carry the same
  difference from the extraction that sign-off reads.

Layers and power
----------------

The block routes signals on M1 to M7, and its LEF blocks every layer up to M9
over the whole outline, so the chip routes around it. M8 and M9 carry only the
block's power mesh, and its supply pins ``VDD`` and ``VSS`` are on M9.

The block's static drop analysis takes its supply from M9 at a regular bump
pitch, and uses 2.5% of each rail at the top and 0.5% inside each lane, 3% in
all. The lane's share was set from its measured 0.12% at RTL freeze
(specification, Layers and power). The analysis places 16 um bumps every
43.2 um on each net's M8 and M9 straps, VSS halfway between the VDD bumps, and
leaves out a bump that would not lie wholly on its strap. The chip's bump plan
must give the block at least these sources. The README gives the measured
drop of each level.
Any drop in the chip's grid above the block's M9 pins is outside that budget
and is the chip's. The memories' power used in the analysis is given in the
specification (Layers and power).

Hand-off views
--------------

``make views-hsr_lane`` and ``make views-hsr_rev3`` build the views of both
levels from the final database of each, which is the routed database after
leakage recovery and fillers. They are gathered in ``build/hsr_lane/views/``
and ``build/hsr_rev3/views/``, each file named after its module, and each
build is recorded in runs/. The lane's views
are used to build the top, and the top's views are what the chip integrates.
Every view is written in a session of its own, so a timing model sees one
corner only.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
     - used for
   * - GDS
     - ``LEVEL.gds``
     - the level's layout, the top's merged with the lanes' and with empty
       cells for the memory macros
     - the chip's layout, DRC and LVS
   * - LEF
     - ``LEVEL.lef``
     - abstract with the supply pins. The lane's has its pins on M4 at the
       spine edge and blocks M1 to M6 except the free bands of M6, with supply
       pins on M6. The top's has pins on M4 to M7 on all four edges and blocks
       M1 to M9, with supply pins on M9
     - placement and routing at the level above
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model at one corner, with the clock tree's delays, written from
       the constraints without their driving cells
     - timing at the level above: the lane's at the top, the top's in the chip
   * - netlist
     - ``LEVEL.v``
     - gate-level Verilog with the scan chains stitched; the top's instantiates
       ``hsr_lane`` and the macros
     - gate-level simulation, equivalence and LVS
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the level's routing, the top's with the lanes as blocks
     - timing of the netlist with its wires
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as plain numbers, port delays against the
       clock pin of a register at the layout's mean clock arrival
     - timing of the level in the chip's tools

The kit has one set of extraction rules, so the three SPEF files hold the same
extraction under each corner's name. The SDC is written at SS, so at the top
it carries the memories' derates for the slow corner. A run at FF needs the
fast corner's factors instead, which the specification (Timing of
typical-only views) gives. The lane's LEF and
Liberty also stand in ``build/hsr_lane/`` as ``hsr_lane.lef`` and
``hsr_lane_ss.lib`` (and so on), where the top's flow and sign-off read them.

The chip also needs the kit's views of ``fakeregfile_128x64`` and
``fakeram7_64x256``, which the project does not copy. Those macros have
typical-corner timing only, so every figure in the block's Liberty that passes
through a memory is an estimate, scaled to SS and FF as the specification
(Memories) describes.

The block is not signed off until the sign-off run passes at both levels, and
the state of that run is recorded in runs/.
