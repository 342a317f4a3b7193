r20: the respin with the fast scene read first
==============================================

Run r20 is the respin's layout at commit ``aa1416f`` on the build of run
r18 (lane, release 1.0 and release 1.1 there are byte for byte those of run
r19's clean checkout), made with ``make views-hsr_respin THREADS=8`` after
run r19 had started. It differs from run r19's respin only in the order in
which the two scenes are defined and read.

Cause
-----

Run r19's respin padded 95 result outputs with 297 hold cells, which
sign-off's reading at FF passes without them by 24 ps. The port delays count
from the register nearest the mean clock arrival in every scene that exists
while the constraints are read (``at_mean_arrival`` in sign-off's helper). In
a session with both scenes, the fast mode's reference was a register of the
beat ring 23 ps behind the registers' mean at FF, so the output hold check
asked 23 ps more than sign-off's. ``read_scene_constraints`` now defines the
fast scene and reads its constraints first, alone, and the slow scene second.

Result
------

.. list-table::
   :header-rows: 1

   * - respin
     - r19 (``d4ac078``)
     - r20 (``aa1416f``)
   * - global route, before repair: setup at SS / hold at FF
     - +18.3 / -35.2 ps (419 ends)
     - +15.3 / -34.8 ps (481 ends)
   * - global route: hold cells inserted, cells after
     - 6,274, 41,000
     - 5,284, 40,003
   * - routed, cells (spares apart)
     - 41,037 (40,751)
     - 40,034 (39,748)
   * - hold buffers, area
     - 7,725, 515.0 um2
     - 6,736, 473.8 um2
   * - cell area of the top's own cells
     - 5,921.6 um2
     - 5,871.4 um2
   * - recovery: LVT before and after, TT leakage of cells
     - 6.5% to 3.2%
     - 6.0% to 3.3%, 7.21 to 6.24 uW
   * - hold at FF after recovery (stage's own check, floor 7 ps)
     - +9.26 ps
     - +7.02 ps

Release 1.1 has 8,383 hold buffers of 696.9 um2 and 6,052.4 um2 of cells.
The hold groups of run r20 (``make hold-groups``):

::

    group                                          cells   ends  hold, ps   without
    bank addresses and enables                       269    126      29.8     -75.7
    bank write data                                  794    498      11.2     -58.3
    from port spn_data: registers of u_span_input    761    251      20.9     -35.1
    output ports                                     257    129      80.9      25.1
    registers of u_beat_ring                        2417   2615      22.8     -34.8
    registers of u_collector                          32     18      25.4       4.8
    registers of u_readout                           344    335      18.8      -1.6
    registers of u_writer                           1079    786      15.9     -34.8
    visibility buffer write data                     461    374      11.7     -26.5
    (and nine smaller groups)                        322
    total                                           6736

The output ports still hold 257 cells that sign-off does not ask for, and the
collector's 32 are not needed either. With run r20's final wires and the
scene order of this run, the reference at FF is a register 4 ps from the
mean and ``res_data[0]`` keeps 84.4 ps with its two hold cells. On global
routes, just before the hold repair, the worst result outputs kept +12.9 to
+13.3 ps at FF and +72 ps at SS, above the 6 ps margin, so we have not found
which reading asked for these cells. The routed stage adds only 31 cells.

The beat ring's group grew from 556 cells in release 1.1 to 2,417. Its
entries are clocked through their own clock gates and two levels of buffers,
53 ps after the span input registers that load them at FF on run r19's tree
(``u_span_input.held_data[10]`` at 224.2 ps, ``u_beat_ring.g_entry[3].data[10]``
at 277.7 ps), and every such path needs padding. The tree builder balances
gated branches coarsely, and the respin's tree is a new one.

What failed on the way
----------------------

Reading the constraints once the wires were estimated (after global route)
or extracted (after detailed route), so that the reference register is chosen
on the wired tree, ended global route's repair 119 ps short of setup at SS
with 41,592 cells, and recovery then stopped on hold at FF (+6.37 ps against
its 7 ps floor). It was taken back. Reading them after extraction in the routed stage alone
(a trial from run r20's global routes) gave a routed repair of 6 cells, but
left 19 pins over the 288 ps slew margin and setup at +70.6 ps against
+102.9, and was not taken either.

What was not run
----------------

Run r20's layout has had no sign-off run. Its own checks passed
(equivalence, scan flush of all 37 chains, four-state reset check, Vt mix,
leakage, hold groups and spare power). The bounds of the cell kinds check
and the cell area goal are set from this run in the commit after it (7,400
hold cells, a tenth over 6,736; 6,020 um2, 2.5% over 5,871.4 and below
release 1.1's 6,052.4), and the check passes with them; flat timing and the physical targets need the
sign-off run's files and were not run.
