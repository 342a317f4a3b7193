r22: the respin's hold padding down to the margin
=================================================

Run r22 is the respin's layout on the session build of run r21 (lane and
releases 1.0 and 1.1 byte for byte those of run r19), with the scripts of
commit ``a125a0d``, made with ``make views-hsr_respin THREADS=8``, then
``signoff run signoff/hsr_respin.toml --record`` and ``make
own-checks-hsr_respin``. It is not a clean checkout. Run r21's respin still
placed 6,740 hold buffers, and two groups of them (257 cells before the
result outputs and 32 in the collector) were not needed by sign-off's
reading at FF, from a source that runs r20 and r21 had not found.

Cause
-----

Counting the hold cells of run r21 in each stage's database showed where
they came from:

.. list-table::
   :header-rows: 1

   * - stage
     - run r21
     - run r22
   * - scan stitching (its setup repair)
     - 4
     - 4
   * - clock tree
     - 1,432
     - 98
   * - global route
     - 5,284
     - 1,723
   * - detailed route
     - 20
     - 283
   * - total
     - 6,740
     - 2,108

Two readings were at fault.

The clock tree stage was meant to repair no hold (``cts_hold_repair`` is 0),
but the router's setup repair also pads hold where it finds misses. That
stage loads SS and FF into one session under the slow role's constraints,
which is the reading that the respin set out to remove. Its worst end was
-102.3 ps at ``u_bank6.u_macro/raddr_in[6]``, with the slow corner's memory
derates at FF, and it put in 1,432 cells (148, 52 and 1,232, the last pass
stopped by the 20% buffer cap).

On global routes, the hold repair pads to the margin every end that misses
it, and by default also pads ends that meet it narrowly. Replaying run r21's
global route stage from its clock tree database, the result outputs kept
+12.9 ps at FF (``res_data[40]``) after the setup repair, above the 6 ps
margin, and +46.9 ps after the hold repair. The repair put in 5,257 cells;
told to keep nothing in hand at the ends that meet the margin, it put in 945
from the same database, and hold at FF read +6.1 ps.

Fix
---

* The respin's clock tree stage (``flow/cts_scenes.tcl``) reads the route
  stages' scenes, SS with the slow role and FF with the fast role, so its
  setup repair pads against sign-off's FF reading. It padded 98 ends.
* Hold repair on global routes and after detailed routing pads ends to the
  margin alone (``tools/hooks/respin/``).
* The respin's hold margin is 8 ps instead of the top's 6 ps. With padding to
  the margin alone, the margin has to cover the recovery stage's own bound of
  7 ps at FF. The first try, with 6 ps, routed at +6.2 ps, and the recovery
  stage stopped at +6.17 ps.

Results
-------

Sign-off gave **SIGNOFF PASS, 30 checks**, ``record`` written and not
compared (``--record``):

::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: cell_area_um2=5596.9 power_mw=125.05 setup_slack_ns=0.020732 hold_slack_ns=0.001105
    SIGNOFF PASS hsr_respin: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run r19)
     - respin, run r21
     - respin, run r22
   * - setup at SS / hold at FF (sign-off)
     - +14.8 / +7.6 ps
     - +18.5 / +5.8 ps
     - +20.7 / +1.1 ps
   * - static drop, VDD / VSS
     - 1.51% / 2.08%
     - 1.43% / 2.04%
     - 1.45% / 2.02%
   * - placed cells, spare cells apart
     - 41,453
     - 40,206
     - 35,404
   * - hold buffers
     - 8,383 (696.9 um2)
     - 6,740 (474.0 um2)
     - 2,108 (166.9 um2)
   * - port buffers
     - 29
     - 479
     - 362
   * - cell area of the top's own cells
     - 6,052.4 um2
     - 5,904.6 um2
     - 5,596.9 um2
   * - power at the workload, TT
     - 125.76 mW
     - 125.31 mW
     - 125.05 mW
   * - Vt mix after recovery (SLVT / LVT / RVT)
     - 0 / 3.7 / 96.3%
     - 0 / 3.3 / 96.7%
     - 0 / 3.7 / 96.3% (from 0 / 7.3 / 92.7%)
   * - TT leakage of cells, before and after recovery
     - 7.05 uW
     - 7.24 to 6.26 uW
     - 7.48 to 6.14 uW

The own checks passed in full: equivalence with revision 2's RTL (proved),
scan flush of all 37 chains (longest 1,642), four-state reset check (551
checks, none unknown), flat timing with the lanes (setup +15.3 ps at SS,
hold +1.1 ps at FF, no end below zero), Vt mix and leakage before and after
recovery, physical targets, cell kinds (2,108 hold cells, 286 spare cells)
and spare power (41.3 uW internal in the spare flip-flops' clock pins).

The hold groups of the respin (``make hold-groups``), with the hold slack at
FF as sign-off reads it, with the group's cells and without them:

::

    group                                          cells   ends  hold, ps   without
    bank addresses and enables                       203    119      13.7     -75.7
    bank write data                                  512    422      13.4     -55.6
    registers of the top                              42     42      14.9     -11.1
    registers of u_beat_ring                         447    533      15.3     -20.9
    registers of u_collector                           2      2      22.4       5.4
    registers of u_readout                            17     17      12.7      -1.6
    registers of u_span_input                        458    309      15.6     -22.0
    registers of u_status                             13     16      15.9     -21.8
    registers of u_writer                            172    171      11.7     -27.6
    visibility buffer addresses and enables           15     15      24.9     -16.0
    visibility buffer write data                     227    371      12.9     -28.6
    total                                           2108

Every group but the collector's two cells pads ends that miss hold without
it. Those two ends read +5.4 ps without their cells, under the flow's 8 ps
margin. The output ports need no padding. The beat ring's group fell from
2,417 cells to 447 and the span input's from 905 to 458.

Hold at FF is thin
------------------

Sign-off's worst hold end at FF is +1.1 ps, the scan path from
``u_writer5.close_valid`` to the SI pin of ``u_writer0.write_data[6]``, with no
cell between. The flow's own reading of the final database (FF cells, fast
role, the router's extraction) gives this path +9.3 ps. The difference is
in the capture clock, which reaches the flip-flop at 290.2 ps in sign-off
and 282.2 ps in the flow. Most of it is on the trunk buffer
``clkbuf_3_2_0_clk`` (48.1 against 41.4 ps), whose net sign-off's extraction
reads heavier. Run r21 kept more in hand at such ends and read +5.8 ps. The
margin covers the flow's own reading and not this extraction difference,
which is left open.

What failed on the way
----------------------

The hold margin of 6 ps with padding to the margin alone (above) stopped at
the recovery stage. Options that would have stopped the clock tree stage's
setup repair from padding hold were not found: with ``-skip_last_gasp`` it
padded the same 1,432 cells.

What was not run
----------------

This run is on the session build. The clean-checkout ``make signoff`` of
this commit is run r23.
