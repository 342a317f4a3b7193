r23: make signoff from a clean checkout, release 1.2 signed off
================================================================

Run r23 is ``make signoff THREADS=8 SIGNOFF_THREADS=12`` on a fresh clone of
commit ``a125a0d`` with an empty build folder. It rebuilt the lane, release
1.0, release 1.1's ECO and the respin to their hand-off views, ran the
sign-off command with ``--record`` on all four, and the project's own checks
of the three tops. The excerpt is ``runs/excerpts/signoff_r23.txt``. Then
``signoff run signoff/hsr_respin.toml --release`` ran on the same build.

The final DEFs of all four levels are byte for byte those of the session
build: the lane's and releases 1.0's and 1.1's are those of runs r17 and r19,
and the respin's is run r22's. The recorded figures therefore equal run r19's
for the first three and run r22's for the respin, and ``runs/signoff.csv``
did not change.

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - release 1.0 (``hsr``)
     - release 1.1 (``hsr_rev2``)
     - release 1.2 (``hsr_respin``)
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (``record`` written)
   * - setup at SS / hold at FF
     - +15.3 / +14.3 ps
     - +15.3 / +7.6 ps
     - +14.8 / +7.6 ps
     - +20.7 / +1.1 ps
   * - power at the workload, TT
     - 5.46 mW
     - 125.72 mW
     - 125.76 mW
     - 125.05 mW
   * - cell area of the level's own cells
     - 4,745.3 um2
     - 6,032.2 um2
     - 6,052.4 um2
     - 5,596.9 um2
   * - own checks
     -
     - pass
     - pass
     - pass

``signoff run signoff/hsr_respin.toml --release`` on this build, with the
rows of ``runs/signoff.csv`` that the run recorded, gave **SIGNOFF PASS, 31
checks** (``frozen``, ``goals`` and ``record`` among them, nothing open):

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS hsr_respin: 31 passed; not applicable: antenna, rebuilt, faults

The own checks of the respin passed as in run r22: equivalence with revision
2's RTL (proved), scan flush of all 37 chains, four-state reset check, flat
timing with the lanes (setup +15.3 ps at SS, hold +1.1 ps at FF), Vt mix and
leakage before and after recovery, physical targets, cell kinds within the
bounds (2,108 hold cells of at most 2,320, 286 spare cells), hold groups and
spare power.

Against release 1.1, with the same bench activity and the same commands,
release 1.2 keeps setup at SS and hold at FF at or above zero, its drop
within the top's 2.5% share (1.45% and 2.02%) and its Vt mix within the
limits (no SLVT, 96.3% RVT), and has fewer placed cells (35,404 against
41,453, spares apart), fewer hold buffers (2,108 against 8,383) and lower
power at the workload (125.05 against 125.76 mW). Run r22 has the cause and
fix of the hold padding and the groups of hold buffers.

``.ci/run`` on a clean clone of commit ``8e19c9f`` (the same flow as
``a125a0d`` and the run's records) passed on the same machine while this run
was going (31 min, at low priority).

Not checked: as in run r15, crosstalk and noise, and the memories' figures
rest on typical-only views. Hold at FF in release 1.2 keeps +1.1 ps (run r22
gives the path and its cause).
