r21: the respin with port buffers kept, signed off on the session build
=======================================================================

Run r21 is the respin's layout at commit ``4b0d067`` (``make
views-hsr_respin THREADS=8``) on the session build of run r18, whose lane and
releases 1.0 and 1.1 are byte for byte those of run r19's clean checkout,
followed by ``signoff run signoff/hsr_respin.toml`` after the lane's run. It
is run r20 with one change: after global route's repairs, every port that
the repairs left without a buffer of the level gets a ``BUFx2`` again, which
put 448 port buffers back (``flow/global_route_scenes.tcl``).

The sign-off command gave **SIGNOFF PASS, 31 checks** (``frozen`` against
release 1.1's DEF, the goals and ``record`` against run r19's rows among
them). The excerpt:

::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed   (VDD 1.4251 %, VSS 2.0361 %, at most 2.5)
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    figures: synth_cells=26062 cell_area_um2=5904.6 power_mw=125.31 setup_slack_ns=0.018511
             hold_slack_ns=0.005833 timed_endpoints=31998 wire_length_um=9.112e+05
    SIGNOFF PASS hsr_respin: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure, same commands
     - release 1.1 (run r19)
     - respin (run r21)
   * - setup at SS / hold at FF (sign-off)
     - +14.8 / +7.6 ps
     - +18.5 / +5.8 ps
   * - static drop, VDD / VSS
     - 1.51% / 2.08%
     - 1.43% / 2.04%
   * - placed cells, spare cells apart
     - 41,453
     - 40,206 (and 286 spare cells)
   * - hold buffers
     - 8,383 (696.9 um2)
     - 6,740 (474.0 um2)
   * - port buffers
     - 29
     - 479
   * - cell area of the top's own cells
     - 6,052.4 um2
     - 5,904.6 um2
   * - power at the workload, TT
     - 125.76 mW
     - 125.31 mW
   * - Vt mix after recovery (SLVT / LVT / RVT)
     - 0 / 3.7 / 96.3%
     - 0 / 3.3 / 96.7% (from 0 / 5.9 / 94.1%)
   * - TT leakage of cells, before and after recovery
     - 7.05 uW after the ECO
     - 7.24 to 6.26 uW
   * - spare cells at TT (``make spare-power``)
     -
     - 41.4 uW internal in the 26 flip-flops' clock pins, 0.03 uW leakage

The own checks at ``4b0d067`` that read no sign-off file passed on this
layout: equivalence with revision 2's RTL (proved), four-state reset check
(551 checks, none unknown), Vt mix and leakage before and after recovery,
physical targets, spare power. After the sign-off, ``make
own-checks-hsr_respin`` passed in full: flat timing with the lanes (setup
+15.3 ps at SS, hold +5.8 ps at FF, no endpoint below zero), scan flush of
all 37 chains on the sign-off netlist (longest 1,642), cell kinds within the
bounds (6,740 hold cells of at most 7,400; 286 spare cells), and the hold
groups and spare power reports.

This is not a clean-checkout run. The respin stays unsigned until one
``make signoff`` from a clean checkout gives SIGNOFF PASS for all four
levels with these commits.
