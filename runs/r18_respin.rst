r18: the respin of the top, with hold repaired as sign-off reads it and spare cells
==================================================================================

Run r18 is the development of release 1.2 on a build of commit ``1c9b208``
(release 1.0 and 1.1 rebuilt by ``make views views-hsr_rev2 THREADS=8``).
The respin ``hsr_respin`` synthesizes revision 2's patched RTL with the top's
script and lays it out through every stage of the top, with the lane of
release 1.0 (``flow/respin.mk``). Its settings differ from the top's in two
places (``flow/hsr_respin.tcl``), and two stages use scripts of their own
(``flow/global_route_scenes.tcl`` and ``flow/route_scenes.tcl``, on
``flow/scenes.tcl``). The layouts of releases 1.0 and 1.1 and their stamps
are unchanged.

Hold repair: cause and fix
--------------------------

The top's stages from the clock tree on load SS and FF into one session with
one set of constraints, and the memories' derates in
``constraints/hsr.memories.sdc`` follow a single role. The session takes the
slow one, so at FF the timer reads a memory input's hold time as
50 x 1.45 x 1.10 = 79.75 ps, where sign-off, which times FF in a session of
its own with the fast role, reads 55 ps. Global route and the routed stage
both repair hold in such sessions. Run r12 had tried the fast role at global
route alone, and the routed stage, still on the slow role, then found 32 ps of
misses at the memories. The two stages disagreed, and release 1.0 made them
agree on the slow figure.

Run r18's two repair stages time two scenes instead, ``ss`` (SS libraries,
constraints read as the slow role) and ``ff`` (FF libraries, constraints read
as the fast role), each with a mode of its own. Setup is then repaired against
SS and hold against FF as sign-off reads them, and both stages read the same
scenes. The same path into a bank's write enable, read at FF as sign-off
reads it (``make hold-groups`` session, extracted wires):

::

    release 1.1  u_writer5.write_enable -> 7 hold cells (BUFx2, BUFx4) -> u_bank5 wen_in
                 library hold time 55.0, slack +57.6 ps
    release 1.2  u_writer5.write_enable -> HB1xp67, HB4xp67 -> u_bank5 wen_in
                 library hold time 55.0, slack +30.2 ps

In a scene session the memory hold checks read 79.75 ps in ``ss`` and 55 ps
in ``ff``, as in sign-off (checked on the release 1.0 database at global
route before any respin stage was written). On release 1.0's own clock-tree
database, global route with the scenes and the same buffers put in 6,487
hold cells, against 7,966 in release 1.0's stage.

The second change frees the kit's hold buffers ``HB1xp67`` to ``HB4xp67``,
which the platform's ``*xp*`` ban had left out. On the respin's own
clock-tree database, global route with the scenes inserted:

.. list-table::
   :header-rows: 1

   * - global route of the respin
     - hold cells
     - their area
     - cells after the stage
   * - BUFx2 and BUFx4 only (trial)
     - 9,773
     - 806 um2
     - 42,939
   * - with the kit's hold buffers (kept)
     - 2,934
     - 239 um2
     - 36,143

Most of the count comes from the kit's hold buffers. The scenes remove the
padding that sign-off never asked for, which shows in the slack left at the
memories' inputs (table below, worst end of each group).

Hold buffers by what they pad
-----------------------------

``make hold-groups`` follows every hold buffer to the first registers,
memory pins or ports that it reaches and gives the worst hold slack at FF of
those ends as sign-off reads them, and the same slack less the delay of the
hold cells on the end's worst path ("without"). A negative figure there means
that the group holds ends that miss hold without their padding.

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 cells
     - 1.1 worst, without (ps)
     - 1.2 cells
     - 1.2 worst, without (ps)
   * - bank write data
     - 2,350
     - +39.9, -45.1
     - 766
     - +16.5, -38.2
   * - bank addresses and enables
     - 765
     - +47.2, -67.2
     - 284
     - +10.4, -63.6
   * - visibility buffer write data
     - 861
     - +21.1, -33.8
     - 505
     - +29.0, -44.6
   * - visibility buffer addresses and enables
     - 48
     - +50.9, -16.4
     - 18
     - +24.2, -21.8
   * - span inputs (``spn_data``, ``spn_row``, ``spn_mask``)
     - 1,582
     - +28.4, -45.2
     - 554
     - +31.3, -37.7
   * - ``scan_in`` ports
     - 127
     - +32.7, -31.8
     - 33
     - +18.1, -26.4
   * - registers of the beat ring
     - 556
     - +20.4, -15.3
     - 1,641
     - +19.2, -15.7
   * - registers of the bank writers
     - 1,189
     - +20.3, -14.3
     - 707
     - +12.1, -15.3
   * - registers of the readout
     - 583
     - +19.7, -12.3
     - 288
     - +18.4, -3.1
   * - registers of the span input
     - 209
     - +30.6, -16.0
     - 65
     - +10.5, -25.9
   * - registers of the collector, status, configuration, reset and others
     - 113
     - +19.6, -10.4
     - 140
     - +11.5, -23.3
   * - total
     - 8,383
     -
     - 5,001
     -

Every group of 1.2 holds ends that miss hold at FF without it, but the single
cell on a configuration register (+7.9 ps without it). In 1.1 the groups of
the top's loose registers and the core reset (13 cells) were not needed.

- The memories' inputs need 55 ps of hold after their clock, which their own
  clock buffers put 35 to 50 ps behind the registers' mean, so a path from a
  register on a leaf of the tree needs about 40 to 65 ps of delay. In 1.1
  these paths kept 40 to 47 ps more than sign-off asks at the worst end;
  in 1.2 they keep 10 to 17 ps. The visibility buffers' write data keeps
  more in 1.2 (+29.0 against +21.1 ps), on paths from the collector.
- The span inputs' minimum input delay is 0 from the registers' mean clock
  arrival, and the input registers at the north pins are clocked up to about
  25 ps later at FF by their own leaves and the 5% late derate. Each input
  then needs up to about 36 ps of padding. The chip must meet the ports'
  minimum delay of 0 (doc/integration.rst), so this padding stays in the
  block.
- The beat ring's eight entries are loaded from the input registers and read
  by the bank writers over short wires in the north end of the spine, from
  flip-flops on neighbouring leaves. The count of this group grew to 1,641,
  with the same worst figures as in 1.1 (+19.2 against +20.4, -15.7 against
  -15.3), so the ring's paths need the same padding, laid out in more and
  smaller cells. We did not find why the tree of the respin gives the ring
  more ends to pad (1,515 against 596).
- Ends after padding keep 8 to 31 ps in both releases. Hold is repaired on
  global routes with a 6 ps margin, the routed wires then add delay, and one
  hold cell is 11 to 57 ps. Repair on the routed database alone would put
  thousands of cells into routed wires, which run r12 saw fail.

Spare cells
-----------

``flow/spares.tcl`` runs after the top's placement and adds 26 groups of
eleven cells (286, 31.5 um2), one for each 1% share of the 26,060 synthesized
cells (``reports/spares.rpt``). Each group stands at the median point of one
of 26 parts of equal count of the top's placed cells, so groups follow the
density of the logic (``doc/images/hsr_respin_spares.png``, groups ringed).
The spare flip-flops all take ``clk``, the most common clock of every part,
and the scan stitching puts them on chains 32 to 35, which grew to 1,641 or
1,642 stages. Over the spine between the lanes the farthest own cell lies
88 um from the nearest group, and the mean is 15 um; over every own cell the
farthest is 218 um, at the port and scan registers by the lanes' far edges.

.. image:: ../doc/images/hsr_respin_spares.png

``make spare-power`` reads 42.0 uW of internal power at TT in the 26 spare
flip-flops' clock pins and 0.03 uW of leakage in all 286 cells. The cell
kinds check counts them apart and fails unless there are exactly 286; with
the first bound of 264 it failed as it should.

Cells by kind
-------------

``make cell-kinds-hsr_respin`` against the same count on release 1.1's
final database:

.. list-table::
   :header-rows: 1

   * - kind
     - 1.1 (``hsr_rev2``)
     - 1.2 (``hsr_respin``)
   * - synthesized logic and registers
     - 26,110
     - 25,892
   * - hold buffers
     - 8,383 (697 um2)
     - 5,001 (361 um2)
   * - slew and load buffers
     - 3,601
     - 3,637
   * - setup buffers and copies
     - 1,664
     - 1,747
   * - clock tree, root delay and memory clock buffers
     - 729
     - 682
   * - scan enable and port buffers, ties
     - 952
     - 983
   * - wire length buffers
     - 14
     - 5
   * - spare cells
     -
     - 286 (31.5 um2)
   * - placed cells, spares apart
     - 41,453
     - 37,947

Stages
------

.. list-table::
   :header-rows: 1

   * - stage of the respin
     - cells
     - setup at SS
     - hold at FF
   * - placement, with spares
     - 31,964
     -
     -
   * - clock tree
     - 34,491
     -
     -
   * - global route, before repair
     - 34,491
     - -26.5 ps
     - -79.4 ps (938 ends)
   * - global route
     - 36,143
     - +102.6 ps
     - +5.9 ps
   * - detailed route and repair
     - 38,233
     - +105.5 ps
     - +7.9 ps
   * - leakage recovery
     - 38,233
     - +10.1 ps
     - +7.9 ps

Leakage recovery swapped 1,632 cells to RVT: LVT 8.1% to 3.8% and RVT 91.9%
to 96.2%, with no SLVT. Cell leakage at TT went from 8.14 to 6.36 uW (1.1:
7.05 uW after its ECO), each figure from the database that the Vt mix was
read from (``make recovery-figures-hsr_respin``).

What failed on the way
----------------------

- The first list of banned cells wrote the exceptions as a glob character
  class, which the timer does not read ("no library cell"), so every
  fractional cell was allowed for one run.
- The spare stage stopped on the scan enable's ``dont_touch`` (ODB-0373),
  which placement sets for its own tree; the stage lifts it for the spares'
  pins and sets it again.
- With the kit's hold buffers, the ECO stage found 21 pins over its 288 ps
  margin, most behind one ``HB1xp67`` that drove ten gates of the collector's
  capture data (254 ps at SS), and its sizing of the loads raised that to
  380 ps, so recovery stopped on them. The routed stage's repair now keeps
  slews to 288 ps. The same limit on global routes added 5,400 cells there
  (3,800 as a margin of ``repair_design`` alone) and was dropped.

Sign-off
--------

``signoff run signoff/hsr_respin.toml`` on run r18's layout (after the lane's
own run) failed two checks and passed 30, among them ``structure``, ``equiv``,
``gatesim``, ``electrical``, ``ir``, ``drc``, ``lvs``, ``power`` and the
goals then set (``cell_area_um2`` 5,756.3, ``power_mw`` 125.03 against
release 1.1's 6,052.4 and 125.76).

::

    FAIL  frozen  2 of 4 items passed
          fail pins: 562 changes: aclk (was M4 0.0 141.696 0.084 141.72, is M6 0.0 141.824 0.069 141.856) ...
          fail pin_order: 519 changes
    FAIL  slack   42 of 45 items passed
          fail removal/shift/SS: -0.028413 ns (at least 0), rst_n to u_core_reset.u_first/RESETN
          fail removal/shift/TT: -0.03168 ns;  removal/shift/FF: -0.029581 ns

The pin placer follows the netlist, which revision 2 changed, so the
respin's floorplan now copies every signal pin from release 1.1's final DEF
(``flow/pins_from.tcl``; all 606 pins equal when compared). In shift mode the
synchronizers are bypassed and ``rst_n`` reaches their reset pins as data
with a minimum delay of 0 from the mean clock arrival. The flow repairs the
functional mode only, where that check does not exist, and release 1.0 met it
by its placement. The clock tree stage of the respin now pads each of the four
reset and set pins until its removal slack in shift mode keeps 15 ps at SS and
FF (``flow/reset_removal.tcl``; one ``HB4xp67`` each at the core reset's two
pins). With the pins of release 1.1 the placement changed and the figures
above moved (run r19).
