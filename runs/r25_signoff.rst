r25: clean checkout of 3dd47c9, the lane and release 1.0 signed off again and revision 3's first whole sign-off run
==================================================================================================================

Run r25 is ``make signoff THREADS=8 SIGNOFF_THREADS=12`` on a fresh clone
of commit ``3dd47c9`` (``/work/r25``) with an empty build folder, stopped
after two of its five sign-off runs, and then the sign-off command on
revision 3 by hand on the same build:

::

    signoff run signoff/hsr_rev3.toml -j 12 --record --out build/signoff/hsr_rev3
    make own-checks-hsr_rev3 THREADS=8

and ``signoff run signoff/hsr_rev3.toml -j 12 --release --out
build/signoff/hsr_rev3_release`` after it, with the rows that it recorded.
It is **not** the clean-checkout sign-off of all five levels that release
1.3 needs: releases 1.1 and 1.2 were not judged in it, and the own checks
of releases 1.0 to 1.2 were not run.
The make was stopped at 19:53 during release 1.1's run so that revision 3's
whole sign-off, which had never ended, would end within the session (each
top took about an hour: release 1.0's run alone took 65 minutes, drc 63 of
them).

Build
-----

The clean build rebuilt the lane, releases 1.0, 1.1 and 1.2 and revision 3
to their hand-off views in under 25 minutes. The final DEFs and GDS of all five
levels are byte for byte those of the session build in
``/var/cache/hsr-s8`` (sha256 compared, first 16 digits):

.. list-table::
   :header-rows: 1

   * - level
     - final.def
     - final.gds
   * - ``hsr_lane``
     - ``5ebad8d112fc917f``
     - ``6bda8004b7cf536d``
   * - ``hsr`` (release 1.0)
     - ``a82dfdf3bfae37fe``
     - ``afe4245bf85e5000``
   * - ``hsr_rev2`` (release 1.1)
     - ``e7a3ed7b5c6aba3f``
     - ``caa25905cebe3733``
   * - ``hsr_respin`` (release 1.2)
     - ``9307204f91807d59``
     - ``99760d71e3c885a0``
   * - ``hsr_rev3`` (release 1.3)
     - ``940be83af7c38f20``
     - ``2226fba2b6d9cae9``

Run r23 recorded no hashes, so the databases of releases 1.0 to 1.2 are
compared with run r23's only through the session build, whose stages were
stamped by the same inputs; the lane's and release 1.0's sign-off figures
below equal run r23's, and ``runs/signoff.csv`` did not change for them.

Verdicts
--------

Excerpt: ``runs/excerpts/signoff_r25.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - release 1.0 (``hsr``)
     - release 1.3 (``hsr_rev3``)
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``record`` written, not compared)
   * - setup at SS / hold at FF
     - +15.3 / +14.3 ps
     - +15.3 / +7.6 ps
     - +20.7 / +1.1 ps (+20.732 / +1.087)
   * - power at the workload, TT
     - 5.46 mW
     - 125.72 mW
     - 125.06 mW
   * - cell area of the level's own cells
     - 4,745.3 um2
     - 6,032.2 um2
     - 5,596.9 um2, as release 1.2

Revision 3's run, against release 1.2's final DEF with no ``except``:
``frozen`` 21 of 21 items with 0 changes (ports, pins, pin_order, outline,
base_layers, clock_tree, and the layers V0, V3, M4 to V9 and Pad); the goals
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
all 0, and ``nets_rerouted`` 77 (at most 85); ``levels`` reads the lane's
run as PASS. ``equiv`` proved 172 of 172 outputs and 6,760 of 6,760
registers' next states equal to revision 3's synthesis; ``bench`` 16 of 16
items, coverage 99.7% of lines and 99.0% of branches, mutants 26 of 30 (18
of 20 control). ``slack``: setup at SS +20.7 ps on
``u_beat_ring.bank_pointer[1][1]`` to ``u_writer1.taken[3]``, the same
+20.7 ps as release 1.2's run r23; hold at FF +1.087 ps, release 1.2's thin
scan path (run r22), which the change does not touch. ``electrical``: worst
slew at SS 0.2937 ns on ``rebuffer33503/A`` (limit 0.32), worst load
14.38 fF on ``spare_1_5/Y``. Drop 1.45% on VDD and 2.02% on VSS (top's
share 2.5%). drc ran 258 rules clean in 3,803 s, and lvs and routing
passed.

The ECO stage's own reading (run r24) was setup +19.8 ps at SS and hold
+1.1 ps at FF. Sign-off reads the worst register path 0.9 ps better
(+20.73 against +19.85 ps), the difference between the two timers on the
same parasitics that run r24 left open; its hold reading (+1.087 ps)
agrees with the stage's (+1.106 ps) to 0.02 ps.

Own checks of revision 3 on this build (``make equivalence-hsr_rev3``
``scan-flush-hsr_rev3`` ``reset-x-check-hsr_rev3`` ``vt-mix-hsr_rev3``
``leakage-hsr_rev3`` ``physical-targets-hsr_rev3`` ``cell-kinds-hsr_rev3``
and ``flat-timing-hsr_rev3``, one by one, ``THREADS=4``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence with revision 3's RTL
     - proved (exit 0), the three spare flip-flops named after
       ``u_status.first_overflow_lane[0..2]``, scan held off
   * - scan flush
     - PASS: 37 chains, lengths 1 x 127, 24 x 1,550, 8 x 1,551, 3 x 1,641,
       1 x 1,642, as release 1.2
   * - four-state reset check, RTL and routed netlist
     - PASS: 559 checks each, none unknown, every register read after
       reset; ``STATUS`` reads 0x00000001 and ``ID`` 0x48535203
   * - Vt mix
     - PASS: 0% SLVT
   * - leakage at TT
     - PASS: cells 6.138 uW, memories 1,289 uW
   * - physical targets
     - PASS
   * - cell kinds
     - PASS: 45 spare cells in use, 241 unused, 35,404 cells without spares
   * - flat timing with the lanes
     - PASS: setup +15.3 ps at SS and hold +1.1 ps at FF, 0 endpoints
       below zero, the netlists and parasitics of this run and of the lane's
       (as release 1.2: setup +15.3 ps, hold +1.1 ps)

Release run
-----------

``signoff run signoff/hsr_rev3.toml -j 12 --release --out
build/signoff/hsr_rev3_release`` on the same build, with the 18 rows of
``hsr_rev3`` that the run above recorded, gave **SIGNOFF PASS, 31 checks**
(nothing open; N/A: antenna, rebuilt, faults), exit 0:

::

    PASS  frozen       21 of 21 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS hsr_rev3: 31 passed; not applicable: antenna, rebuilt, faults

What failed on the way
----------------------

* A first clean run (commit ``a4216b0``, 16:17) was stopped after 18
  minutes to take in the reset check's register reads (``3dd47c9``).
* A second clean run (``3dd47c9``, 16:35, under ``/var/cache``) was
  spoiled: a ``make -n signoff`` in a scratch clone of ``a125a0d`` whose
  build folder was linked to that run's, meant to print stage stamps, ran
  the sign-off recipe for real, since the recipe calls make recursively
  and such lines run even under ``-n``. Its release 1.0 run took the
  output folder first, and the clean run's own release 1.0 run answered
  ``SIGNOFF ERROR: another run is using build/signoff/hsr``. With three
  sign-off runs going, memory ran out and the kernel ended the session
  build's revision 3 run (``-j 6``) during drc, after 27 checks had
  passed. Both runs were stopped; the clone of this run lies under
  ``/work`` so that ``lock`` finds the locked files, which the runs under
  ``/var/cache`` marked N/A.

Checks written for this run and seen to fail
--------------------------------------------

* The reset check (``scripts/reset_x_tb.sv``) now reads every register from
  ``ID`` to ``PASSES`` once both resets have ended; each bit must be known
  and ``STATUS[26:16]`` must read 0. On a copy of revision 3's RTL whose
  ``first_overflow_lane`` has no reset and loads only on a drop, it failed:
  ``read of 0x0c: rvalid 1, rdata 00000xxx000000000000000000000001``,
  ``checks 559, unknown 1``, FAIL. It passes on the RTL and routed netlists
  of all four tops (559 checks each, session build), reading ``ID`` as
  0x48535201, 0x48535202 and 0x48535203 and ``STATUS`` as 0x00000001.
* ``scripts/lib_arc_diff.py`` (``make arcs-hsr_rev3``) exits 1 when an arc
  of one model is missing from the other: with one ``timing()`` group of
  ``s_axi_rdata[4]`` renamed in a copy of revision 3's SS model it listed
  the two arcs and exited 1, and on an empty file it stopped with "no
  timing arcs read".
