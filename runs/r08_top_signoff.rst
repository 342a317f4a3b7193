r08: the top's grid made DRC-clean, and the full sign-off of both levels
========================================================================

Run r06's full sign-off of the top found 49,485 V6.S.1-2-3 markers (V6 cuts
34 nm apart against 45 nm) across the whole die. They sat in the power grid's
via stacks from the M2 rails and the memories' M4 pins up to the M7 straps,
whose default arrays put V6 cuts at a 66 nm pitch for 32 nm cuts. Run r08
(T12) gives every stack that reaches M7 a cut pitch of 78 nm, as the stacks
onto the lanes' M6 pins already had. Nothing else changed from run r07 with
its ECO, whose flow and RTL it shares, and the ECO stage found nothing to
size.

The lane was signed off again first, because the lane is tested inside the
top's bench and the top's RTL had changed since its last run. That run also
found that the collector's new assertion fired at the first clock edge of
the gate-level runs from a state of all ones, where no earlier word exists to
compare with. The assertion is now written from the grant, a cycle ahead of
``word_ready``. The logic is unchanged, and synthesis gives the same netlist.
In Verilator, as sign-off runs it, the new form passes from all ones and still
fails at once when the collector grants on the live ``word_valid``.

Sign-off of both levels (``signoff run ... --record``; excerpt in
``runs/excerpts/signoff_r08.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - top
   * - verdict
     - SIGNOFF PASS
     - 26 checks pass; ir fails, mutants open
   * - setup at SS / hold at FF
     - +49.9 / +12.9 ps
     - +26.5 / +11.5 ps
   * - DRC
     - 0
     - 0 judged (V6 markers gone)
   * - LVS, routing, grid, antenna
     - pass
     - pass
   * - static drop
     - 0.12%
     - VDD 1.52%, **VSS 2.27%** against 2%
   * - power at the workload
     - 5.50 mW a lane
     - 84.5 mW, lanes included (estimate)
   * - coverage, lines and branches
     - 99.4%, 99.2%
     - 99.7%, 99.0%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - **24 of 30**, 17 of 20

The top's first full run failed levels as well, because it had started while
the lane's run was emptying its folder. ``--only levels`` afterwards passed,
and a second full run of the top on the same layout, with the open items
listed, gave SIGNOFF OPEN: 27 checks pass, and ir and mutants are open.

The VSS drop rose from 1.87% on run r07 to 2.27% here. Each rail-to-M7 stack
has a single V5 cut, and the 78 nm pitch took its V2, V3 and V4 cuts from 15,
10 and 9 to 7 each (counted on the grid of both runs). Run r09 kept the
default pitch and split only the V6 cuts at 78 nm: its grid carried 315,776
M6 end-of-line markers, which the ECO stage's router check refused, and the
run was abandoned. Run r10 put the core's M7 straps every 5.4 um instead of
10.8 um, which doubles the stacks: global route then left 39 overflows (14 in
r08), and after detailed routing setup was -184 ps (-708 ps in all) on wires
that went round, so that run was stopped too. The next step is denser M7
straps over the spine's cell rows only, or stacks with more V5 cuts. The worst point is a hold buffer at ``u_bank5``'s pins, between two VSS
bumps. The lane's 0.12% comes on top, so the block stays under the
specification's 3% per rail, but the top misses its 2% share.

The project's own checks on these layouts: scan flush of all 37 chains (the lanes'
chains of 1,548 and 1,549 flip-flops are 1,550 and 1,551 stages at the top
with their two stage registers; the top's own chains are 1,630 and 1,631 on
``clk`` and 119 on ``aclk``), the four-state
reset check on the RTL and the synthesized top (551 checks, no unknown), Vt
mix (lane 0% SLVT and 81.1% RVT, top 0% and 85.6%), leakage at TT (lane
9.2 uW, top 21.1 uW of cells and 1,289 uW of memories), physical targets
(lane utilization 53.7%, channels 8.64 um with no cells, clock trees) and flat
timing across the hierarchy at SS and FF.

Memory paths (the design review's finding 14), from the sign-off timing of
run r08, with the memories' typical views scaled to each corner: the worst
setup through a memory is +41.4 ps at SS, from ``u_bank3``'s read data into
``u_lane3``, and the worst hold is +37.8 ps at FF, into ``u_bank0``'s write
enable. Both are estimates. The floorplan check of halos, keep-outs and
channels (finding 15) runs in CI and passes on the lane, and the top's
channels are 8.64 um with no cells.

Clock trees by the project's script, over every register, at SS: the lane's
``clk`` 208.6 ps mean insertion with 31.2 ps of skew; the top's ``clk``
436.1 ps mean with 211.5 ps from the earliest to the latest register, and
``aclk`` 609.5 ps with 19.6 ps; the eight lanes' clock pins at 223.6 to
250.0 ps. Sign-off's own figures for the top count only the registers on
port paths and give 41 ps of skew. The spread at the top's registers is
larger than planned, and setup and hold are met with it.
