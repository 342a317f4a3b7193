r26: make signoff from a clean checkout, release 1.3 signed off
================================================================

Run r26 is ``make signoff THREADS=8 SIGNOFF_THREADS=12`` on a fresh clone of
commit ``b141298`` (``/work/r26``) with an empty build folder under
``/var/cache``. It rebuilt the lane, releases 1.0, 1.1 and 1.2 and revision
3 to their hand-off views, and ran the sign-off command with ``--record`` on
all five levels in turn. The excerpt is ``runs/excerpts/signoff_r26.txt``.

Two things ran beside the make on the same build, so that the whole run
ended within the session:

* ``signoff run signoff/hsr_rev3.toml -j 8 --release --out
  build/signoff/hsr_rev3_release``, started once revision 3 was built
  (23:29, while the make judged release 1.0), with the rows of
  ``runs/signoff.csv`` that run r25 had recorded for revision 3.
* The own checks of each top (``make own-checks``, ``own-checks-hsr_rev2``,
  ``own-checks-hsr_respin`` and ``own-checks-hsr_rev3``, ``THREADS=4``),
  each started as soon as the make's sign-off run of that top had ended,
  so that they read that run's netlist and parasitics, as they do when the
  make runs them after the last sign-off run.

The make's own step runs the same four targets one after the other once
revision 3 is judged. That step takes about two hours (flat timing alone
takes 20 minutes a top). It began at 03:33 and passed ``own-checks`` (to
03:57) and ``own-checks-hsr_rev2`` (to 04:12) a second time, and was
stopped at 04:13 during the respin's flat timing, after its scan flush and
reset check had passed, so that the results could land within the session.
The equivalence proofs are file targets, so in that step they were already
made by the targets run beside it (at 01:32, 02:35 and 03:34) and did not
run again. The make therefore has no exit status; its five
sign-off runs and every own check named below passed on its build.

Build
-----

The build took 22 minutes. The final DEFs and GDS of all five levels are
byte for byte those of run r25 and of the session build (sha256, first 16
digits):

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

Verdicts
--------

The make's sign-off runs took 15 minutes for the lane (22:58 to 23:13)
and 77, 61, 63 and 59 minutes for releases 1.0 to 1.3 (to 03:33), the
first beside the release run.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF
     - power at the workload, TT
     - own checks
   * - lane
     - SIGNOFF PASS, 27 checks
     - +15.3 / +14.3 ps
     - 5.46 mW
     - scan flush of its 4 chains, Vt mix and leakage pass (in ``own-checks``)
   * - release 1.0 (``hsr``)
     - SIGNOFF PASS, 29 checks
     - +15.3 / +7.6 ps
     - 125.72 mW
     - pass; flat timing +15.3 / +7.6 ps
   * - release 1.1 (``hsr_rev2``)
     - SIGNOFF PASS, 30 checks
     - +14.8 / +7.6 ps
     - 125.76 mW
     - pass; flat timing +14.8 / +7.6 ps
   * - release 1.2 (``hsr_respin``)
     - SIGNOFF PASS, 30 checks
     - +20.7 / +1.1 ps (+1.105)
     - 125.05 mW
     - pass; proved equal to revision 2's RTL, 37 chains flushed, flat timing +15.3 / +1.1 ps, 286 spare cells, none in use
   * - release 1.3 (``hsr_rev3``)
     - SIGNOFF PASS, 30 checks; ``--release`` PASS, 31 checks
     - +20.7 / +1.1 ps (+1.087)
     - 125.06 mW
     - pass; proved equal to revision 3's RTL, 37 chains flushed, 559 reset checks, flat timing +15.3 / +1.1 ps, 45 spare cells in use and 241 unused

Every figure that the runs recorded equals the row already in
``runs/signoff.csv``, which therefore did not change.

Revision 3's run, against release 1.2's final DEF with no ``except``, read
as in run r25: ``frozen`` 21 of 21 items with 0 changes (ports, pins,
pin_order, outline, base_layers, clock_tree and the untouched layers), the
goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` all 0 and ``nets_rerouted`` 77 of at most 85, and
``levels`` reading the lane's run of this build as PASS. Its drc ran clean
in 3,553 s.

Each top's own checks, with its start and end:

.. list-table::
   :header-rows: 1

   * - target
     - ran
     - result
   * - ``own-checks`` (lane and release 1.0)
     - 00:30 to 00:56
     - exit 0: scan flush of the lane's 4 and the top's 37 chains, reset
       check on RTL and netlist (559 checks each, none unknown), flat
       timing setup +15.3 ps at SS and hold +7.6 ps at FF, Vt mix, leakage,
       physical targets
   * - ``own-checks-hsr_rev2``
     - 01:31 to 01:54
     - exit 0: equivalence proved, 37 chains, reset check, flat timing
       +14.8 / +7.6 ps, Vt mix, leakage, physical targets
   * - ``own-checks-hsr_respin``
     - 02:34 to 03:01
     - exit 0: equivalence with revision 2's RTL proved, 37 chains (1 x 127,
       24 x 1,550, 8 x 1,551, 3 x 1,641, 1 x 1,642), reset check, flat timing
       +15.3 / +1.1 ps, Vt mix, leakage and recovery figures, physical
       targets, cell kinds (286 spare cells, none in use), hold groups,
       spare power
   * - ``own-checks-hsr_rev3``
     - 03:33 to 03:57
     - exit 0: equivalence with revision 3's RTL proved, the same 37 chains,
       reset check (559 checks each, none unknown), flat timing
       +15.3 / +1.1 ps, Vt mix, leakage, physical targets, cell kinds (45
       spare cells in use, 241 unused)

Release run of revision 3
-------------------------

``signoff run signoff/hsr_rev3.toml -j 8 --release`` gave **SIGNOFF PASS, 31
checks** (not applicable: antenna, rebuilt, faults), exit 0, at 00:58:

::

    PASS  frozen       21 of 21 items passed, 748 s
    PASS  slack        45 of 45 items passed, 1424 s
    PASS  drc          3 of 3 items passed, 5325 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hsr_rev3: 31 passed; not applicable: antenna, rebuilt, faults

Its drc took 89 minutes here, against 52 in run r25, since it shared the
machine with the make's run of release 1.0 (load about 20 on 15 cores for
most of an hour).

Not checked
-----------

As in run r23: crosstalk and noise, and the memories' figures rest on
typical-only views. Hold at FF in releases 1.2 and 1.3 keeps +1.1 ps (run
r22 gives the path and its cause).
