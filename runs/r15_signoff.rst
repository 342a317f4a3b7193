r15: both levels signed off from a clean checkout
==================================================

Run r15 is ``make signoff THREADS=8`` on a fresh clone of commit ``bd07b59``
with an empty build folder. It synthesized both levels, laid out the lane
and the top to GDS with the top's ECO stage and the leakage recovery stage of
both levels, wrote the hand-off views, ran the sign-off command on the lane
and then on the top (``--record``), and ran the project's own checks. Both
levels give SIGNOFF PASS and every own check passes, and make exited with 0.
The excerpt is ``runs/excerpts/signoff_r15.txt``.

Against run r08 the top has the grid of run r13 (M5 and M6 straps in the
spine), the repair and clock tree changes of run r12, and its pins stop a
track short of each zone's ends. The lane's flow changed only in the second
setup repair on global routes, and gained leakage recovery.

.. list-table::
   :header-rows: 1

   * - check
     - lane (``hsr_lane``)
     - top (``hsr``)
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS / hold at FF
     - +15.3 / +14.3 ps
     - +15.3 / +7.6 ps
   * - static drop, VDD / VSS
     - 0.11% / 0.12% (limit 0.5%)
     - 1.51% / 2.08% (limit 2.5%)
   * - DRC, LVS, routing, grid
     - pass
     - pass
   * - coverage, lines / branches
     - 99.4% / 99.2%
     - 99.7% / 99.0%
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
   * - power at the workload, TT
     - 5.46 mW
     - 125.7 mW, lanes included (estimate)
   * - cells placed (synthesized)
     - 30,848 (26,775)
     - 41,305 (25,993)
   * - die area (goal)
     - 7,576.9 um2 (at most 7,577)
     - 118,394 um2 (at most 118,395)

The worst setup path of the top runs from the beat ring's bank pointer to a
bank writer's row select, and of the lane from the sort key's product to the
insertion entry. Both sit at the recovery stage's 10 ps margin plus what
sign-off reads better than the flow (5.3 ps at both levels). The worst hold
at the top is in the flat run, 7.6 ps into ``u_readout``'s queue; the routed
stage's margin was 6 ps.

Leakage recovery, from the same databases entering and leaving the stage
(``make recovery-figures``):

.. list-table::
   :header-rows: 1

   * - 
     - lane, routed
     - lane, recovered
     - top, after ECO
     - top, recovered
   * - SLVT / LVT / RVT
     - 0 / 18.9 / 81.1%
     - 0 / 7.8 / 92.2%
     - 0 / 7.5 / 92.5%
     - 0 / 3.7 / 96.3%
   * - cells swapped to RVT
     - 
     - 3,408
     - 
     - 1,578
   * - leakage of cells at TT
     - 9.223 uW
     - 6.411 uW
     - 8.451 uW
     - 7.025 uW
   * - setup at SS, stage
     - +42.75 ps
     - +10.01 ps
     - +101.60 ps
     - +10.22 ps
   * - hold at FF, stage
     - 
     - +14.62 ps
     - 
     - +7.57 ps

The memories add 1,289 uW of leakage at the top before and after, from their
typical-only views. The top's cells leak 8.45 uW before recovery against
20.2 uW on run r14, because the 27,000 buffers that run r12 removed were
mostly LVT.

Own checks on these layouts: scan flush of all 37 chains (lane chains of
1,548 and 1,549, which are 1,550 and 1,551 at the top; the top's own of
1,630, 1,631 and 119), the four-state reset check on the RTL and on the
synthesized top (551 checks, no unknown), flat timing across the levels
(setup +15.3 ps at SS, hold +7.6 ps at FF, the same as the top's sign-off),
Vt mix and leakage as above, lane utilization at floorplan 53.7%, eight
channels of 8.64 um with no cell, and the clock trees at SS and FF:

.. list-table::
   :header-rows: 1

   * - top, at SS
     - figure
   * - ``clk`` registers and memories, insertion min / mean / max
     - 381.3 / 403.6 / 434.4 ps (53.1 ps spread; 211.5 on run r08)
   * - ``aclk`` registers, mean
     - 386.3 ps, 17.3 ps ahead of ``clk`` (173 ps behind on run r08)
   * - local skew ``clk`` to ``clk``, min / max
     - -35.3 / +47.8 ps (-179.8 / +43.5 on run r08)
   * - local skew ``clk`` to ``aclk`` and back, mean
     - -22.8 and +8.6 ps (+164 and -171 on run r08)
   * - lanes' registers against the top's mean
     - -10.1 to +10.2 ps

Then ``signoff run signoff/NAME.toml --release`` ran on each level on the
same build, lane first. With the release bars (no open item, the lane's own
bench not counted) the lane gives SIGNOFF PASS with 28 checks and the top
SIGNOFF PASS with 30 checks; their check lines close the excerpt.

Not checked by any run: crosstalk and noise (no analysis in the flow or the
sign-off command, and the top's repair no longer buffers against it), and
timing through the memories beyond their typical-only views scaled per
corner, which stays an estimate.
