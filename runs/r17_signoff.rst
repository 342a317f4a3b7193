r17: release 1.0 and revision 2 signed off from a clean checkout
=================================================================

Run r17 is ``make signoff THREADS=8`` on a fresh clone of commit ``7a1432e``
with an empty build folder. It synthesized both levels and revision 2 of the
top, laid out the lane and the release 1.0 top to their hand-off views as in
run r15, built revision 2 by its ECO on the released top's final database
with its own GDS and views, ran the sign-off command with ``--record`` on the
lane, the release 1.0 top and the revision 2 top, and ran the project's own
checks of release 1.0 and of revision 2, in 116 min 47 s. All three
configurations give
SIGNOFF PASS and every own check passes. The excerpt is
``runs/excerpts/signoff_r17.txt``.

The release 1.0 databases of this run are byte for byte those of run r15
(``final.odb`` and ``final.def`` of both levels), so 1.0 rebuilds unchanged
beside its ECO. Revision 2's final DEF is byte for byte that of run r16.

.. list-table::
   :header-rows: 1

   * - check
     - lane (``hsr_lane``)
     - top, release 1.0 (``hsr``)
     - top, revision 2 (``hsr_rev2``)
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS / hold at FF
     - +15.3 / +14.3 ps
     - +15.3 / +7.6 ps
     - +14.8 / +7.6 ps
   * - flat timing, setup at SS / hold at FF
     -
     - +15.3 / +7.6 ps
     - +14.8 / +7.6 ps
   * - static drop, VDD / VSS
     - 0.11% / 0.12%
     - 1.51% / 2.08%
     - 1.51% / 2.08%
   * - frozen against release 1.0's DEF
     -
     -
     - ports, pins, pin order, outline, placement: pass
   * - change: added / removed / moved / resized cells, rerouted nets
     -
     -
     - 197 / 49 / 0 / 0 / 582 (goals 220 / 49 / 0 / 0 / 650)
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.4% / 99.2%
     - 99.7% / 99.0%
     - 99.7% / 99.0%
   * - scan flush
     - 4 chains, longest 1,549
     - 37 chains, longest 1,631
     - 37 chains, longest 1,647
   * - four-state reset check
     -
     - 551 checks, none unknown, RTL and netlist
     - 551 checks, none unknown, patched RTL and ECO netlist
   * - Vt mix (SLVT / RVT) and TT leakage of cells
     - 0% / 92.2%, 6.41 uW
     - 0% / 96.3%, 7.03 uW
     - 0% / 96.3%, 7.05 uW
   * - power at the workload, TT
     - 5.46 mW
     - 125.7 mW
     - 125.8 mW

Equivalence of revision 2's routed netlist with its RTL was proved as part of
its own checks. ``signoff run signoff/hsr_rev2.toml --release`` on this build,
with the run's rows of ``runs/signoff.csv``, gave SIGNOFF PASS (31 checks, the record among them).

On the same machine, ``.ci/run`` on a clean clone of the same commit passed in
19 min 10 s, with revision 2's bench, coverage and mutants and its early
sign-off added.

Not checked: as in run r15, crosstalk and noise, and the memories' figures
rest on typical-only views. The ECO's own limits are in run r16.
