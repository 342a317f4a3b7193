r27: the lane reads ahead, and revision 3 in a fresh layout (release 1.3.1)
===========================================================================

The bench's drift run now starts with its twelve heavy tiles, lanes 0 to 3
each holding four rows of 16 spans and the other lanes none, sent into an
idle block. On the released lane it failed::

    FIGURE tile_cycles_four_heavy 131.82
    ERROR [drift] ... tile_cycles_four_heavy is 131.82 clk cycles, above 128

Cause
-----

At ``LIST_DEPTH`` 13 a row of 14 to 16 spans is cut into a pass of 13 and one
of 1 to 3. The short pass's list is complete while the long one sweeps. The
reader started the next row's 13-span job only when the sweep took that
short list, and the job's list then needed 13 + 5 = 18 cycles while the
short pass swept in 2 to 4, so the sweep idled about 15 cycles a row. A new
bench of the lane alone (``tb/hsr_lane_rate_tb.sv``, every word taken as soon
as the handshake allows) measures it:

.. list-table::
   :header-rows: 1

   * - rows of the tile (spans)
     - released lane (commit ``91e9225``)
     - lane with read-ahead
   * - 16, 16, 16, 16
     - 131.5 cycles a tile (FAIL)
     - 116.0
   * - 15, 15, 15, 15 and 14, 14, 14, 14
     - 131.5 (FAIL)
     - 116.0
   * - 13, 13, 13, 13
     - 72.0
     - 72.0
   * - 4, 14, 4, 40
     - 114.5
     - 114.5
   * - 0, 32, 0, 32
     - 113.0
     - 105.0

The failures of the first column are the rate bench failing on a bad input,
as its limit of 128 asks.

Fix
---

The sweep flags a pass past its clear token with four spans or fewer left
(``take_soon``); it emits a span in every cycle, so it takes a complete list
within four cycles. While the sorter holds a complete list and that flag is
up, the reader starts a job of more than four spans at once and starts it in
the sorter at the take (``job_pending``). The job's first span reaches the
list six cycles after the job starts reading, two after the latest take,
and its reads outlast the take, so its row and pass are still on the
reader's outputs then. An independent reading of the change worked these
cases through with a checker bound into every lane (no insert while the
list is held, a take within four cycles, the job's outputs unchanged until
the take, inserts equal to the job's count) over the lane bench's seeds 1
to 80, all 11 runs of the top's bench, depths 10 and 16 and eight rate
shapes, and found no fault. With a look-ahead of six the same checker and
the lane bench fail (a take meets the first insert), so the specification
bounds it at five.

Two other mends were tried on the RTL and left:

* Passes of equal size (16 spans as 8 and 8) gave 104 cycles a tile for four
  rows of 16, but moved the pass boundaries of the latency run's timed tiles,
  which then read 138 and 139 cycles against the reference model's 134 or 135
  (the model cuts a row into passes of ``LIST_DEPTH`` first).
* ``LIST_DEPTH`` 10 or 16, at which the released lane keeps up, needs the
  reference model at that depth, whose own check of 64 spans in five passes
  then fails. Depth 16 would also take the lane past its frozen outline
  (28,694 cells at run r01 against 26,775 at freeze).

With read-ahead every bench run passes with its figures unchanged, and the
latency run's 24 timed tiles read 134 to 149 cycles as before, since none of
them holds a job of more than four spans behind a complete list. The
reference model's lane schedule has no read-ahead, so it would give a tile
with such a job up to four cycles too late a figure; the latency run holds
no such tile.

.. list-table::
   :header-rows: 1

   * - run
     - released lane
     - read-ahead
   * - drift, four heavy lanes from an idle block
     - 131.82 (FAIL)
     - 128.00
   * - drift, one heavy lane
     - 128.00
     - 128.00
   * - workload, both parts
     - 128.00, 128.00
     - 128.00, 128.00
   * - lane rate sweep, 5,496 shapes of 56 to 64 spans
     - not run
     - slowest 117.0 (rows of 4, 28, 16 and 16 or 14)

The lane's mutants are 27 of 30 caught and 18 of 20 control, as before, and
its coverage 99.4% of lines and 99.2% of branches.

Layout
------

The lane synthesizes to 26,121 cells and 3,843.0 um2 (26,775 and 3,887.1
before, 16.4% LVT against 24.7%), with 6 ps to spare by synthesis's estimate.
The floorplan derived the lane's outline from that area at 54%, which gave a
lane of 60.48 x 123.12 um and a different top. The outline is fixed at RTL
freeze, so ``flow/hsr_lane.tcl`` now gives it: 60.48 x 125.28 um, 53.1% of
the core at the start. The lane's LEF then has the same size, 391 pins and
obstructions as the released one (hashed alike against a build of
``91e9225``).

Revision 1's top, rebuilt with the new lane's views, came out of leakage
recovery with hold at +6.08 ps at FF, under the stage's bound of 7 ps, on
scan paths between the bank writers' flip-flops. With a hold margin of 7 ps
it read +7.05 ps, but revision 2's ECO then failed in both tries::

    Error: functional_eco.tcl, 956 _06537_, a start cell's net, is over the
    slew limit with no new load to take off

The new placement had put ``u_config.write_word[3]`` in the north-west
corner of the north strip, the ECO found no free site near it for the
branch buffer of its new loads, and legalization put the buffer 230 um
away, at (132.8, 161.6), so the start net read 838 ps of slew. Revision 3 is
therefore laid out afresh with the respin's stages, which need no ECO, and
takes its pins from revision 1's placed top; the top's pins and die hash the
same as those of the released build. The hold margin of revision 1's top
went back to 6 ps.

Each layout was judged on the session's build, and the last one also from
an empty folder (the same final DEF and GDS, sha256):

.. list-table::
   :header-rows: 1

   * - try
     - lane
     - revision 3
     - what failed
   * - 1 (commit ``85e494f``)
     - placed, routed, recovered: setup +10.0 ps in the flow
     - 35,712 cells, hold +8.13 ps at FF after recovery
     - sign-off of revision 3: removal in shift mode at
       ``u_core_reset.u_second/SETN``, -2.6 ps at SS, -5.1 at TT, -3.8 at FF
   * - 2 (``79f1684``)
     - the same
     - the ECO stage pads that pin again on routed wires
       (``flow/removal_eco.tcl``): -8.4 ps read there, +40.4 ps after one
       hold buffer
     - none at sign-off (lane PASS 27, revision 3 PASS 30, own checks pass),
       but CI's floorplan check of the lane's placed design: chains through
       pairs of functional inverters and scan enable leaves of 45 loads
   * - 3 (``e7cbdc9``)
     - the setup repair after stitching takes out no buffers and swaps no
       pins; floorplan check 13 of 13
     - laid out anew with the new lane
     - the own bound on hold buffers (below)

The clock tree stage had read ``SETN`` at +19.7 ps on placed wires, over its
15 ps margin, so it put no buffer there; the routes and global route's slew
buffer on ``rst_n`` moved it by 22 to 28 ps. In try 2 the final stage also
writes the views' SPEF from OpenROAD's extractor, as release 1.3's final
stage did.

.. list-table::
   :header-rows: 1

   * - level
     - final.def
     - final.gds
   * - ``hsr_lane``
     - ``e6227a3d20a698cd``
     - ``437ddd173dfd98ff``
   * - ``hsr_rev3``
     - ``f6550a195d15e84f``
     - ``cd32cfa111da6fa6``


Sign-off
--------

``make signoff THREADS=8 SIGNOFF_THREADS=12`` on commit ``e7cbdc9`` ran
from 15:03 to 16:11 (68 minutes, at most 16.6 GB resident): the changed
layout stages, the lane's sign-off run (about 7 minutes), revision 3's
(about 40, its drc ending 37 minutes in), then the own checks of both (13
minutes). Both runs
recorded their figures in ``runs/signoff.csv``.

::

    SIGNOFF PASS hsr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 220 s
    PASS  slack        45 of 45 items passed, 733 s
    PASS  drc          3 of 3 items passed, 2203 s
    SIGNOFF PASS hsr_rev3: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - revision 3 (release 1.3.1)
   * - setup at SS / hold at FF
     - +15.7 / +11.5 ps
     - +16.4 / +3.1 ps (``u_writer5.write_data[33]`` into bank 5's macro)
   * - flat timing (own script)
     - 
     - setup +15.7 ps at SS, hold +3.1 ps at FF
   * - cells synthesized / placed
     - 26,121 / 30,595
     - 26,071 / 36,530 (286 spare cells)
   * - Vt mix after recovery, SLVT / RVT
     - 0% / 92.7% (from 82.7%)
     - 0% / 96.1% (from 91.7%)
   * - TT leakage of cells, before and after recovery
     - 8.75 to 6.21 uW
     - 7.63 to 6.15 uW (memories 1,289 uW)
   * - static drop
     - 0.091%
     - VDD 1.46%, VSS 2.10%
   * - power at the workload, TT
     - 5.51 mW
     - 125.4 mW
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.4%, 99.2%
     - 99.7%, 99.0%

Own checks: the lane's scan flush (4 chains of 1,548 and 1,549), Vt mix and
leakage before and after recovery, utilization at floorplan (53.1%), clock
tree at SS and FF (14.1 and 12.5 ps of skew) and both proofs pass.
Revision 3's equivalence with its RTL is proved, the 37 chains flush (1 x
127, 16 x 1,550, 16 x 1,551, 4 x 1,642), the reset check counts 559 checks
on RTL and netlist with none unknown, and flat timing, Vt mix, leakage and
physical targets pass. The cell kinds fail::

    hold buffers                          2327      177.0 um2
    FAIL 2327 hold buffers, over the bound of 2320

so ``make signoff`` exits 2, and ``hold-groups`` and ``spare-power``, which
come after it, were run by hand on the same build and pass. By what they
pad, every group of hold buffers but one cell in ``u_config`` (+8.4 ps
without it) pads ends that miss hold at FF without it. Against run r22's
2,108 the readout's group grew from 17 to 323 cells and the writers' from
172 to 325, while the beat ring's fell from 447 to 123. The bound is kept
and the miss is listed in ``signoff/pending``.

Beside the own checks, on the same build, ``signoff run ... --release``
passed on both levels, each with ``record`` compared against the rows that
the make's runs had just written::

    SIGNOFF PASS hsr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hsr_rev3: 31 passed; not applicable: antenna, rebuilt, faults

The release run of revision 3 took 67 minutes and the lane's 30.

CI (``.ci/run``) on a clean clone of ``e7cbdc9`` passed in 27 minutes; on
``79f1684`` it had failed at the lane's floorplan check, as above.

Not checked
-----------

Releases 1.0 to 1.3 were not built or judged here; commit ``91e9225``
builds them with the lane before read-ahead. Crosstalk and noise are not
analysed, and memory figures rest on typical-only views. Reset asserted
inside the read-ahead's window of four cycles was reasoned through, not
simulated by a directed case, and the look-ahead's bound is not checked
when the RTL is elaborated.
