r13: an M5 and M6 supply mesh in the spine
===========================================

Run r08 measured 2.27% of VSS drop at the top, against a share of 2% then
and 2.5% now. Every via stack from the M1 and M2 rails up to the M7 straps
had a single V5 cut, and the 78 nm cut pitch that V6 needs had taken its V2
to V4 arrays from 15, 10 and 9 cuts to 7. The single cut is the kit's own
rule: the technology LEF's generated via from M5 to M6 applies only to an M5
of minimum width (24 nm), with a cut spacing "purposely crazy to avoid dual
cut on routing", and a stack's M5 landing is of that width. More V5 cuts
need M5 and M6 shapes of their own, wide enough for an array.

Runs r09 (V6 cuts split alone, 315,776 M6 end-of-line markers) and r10 (M7
straps twice as dense, -184 ps after routing) had failed. Run r13 gives the
spine M5 straps under the M7 straps, of the same pitch and offset, and M6
straps across them every 10.8 um at 288 nm, the kit's wide power width. The
rails stop at M5, and M5 reaches M7 through the M6 straps, with an array at
every crossing. The lanes keep their own grid, and the memories keep their
M4 to M7 stacks (2,635 a net, still with one V5 cut each).

Via arrays of one net (VSS), counted on the power grid of each run:

.. list-table::
   :header-rows: 1

   * - stack
     - r12
     - r13 (M5 504 nm)
     - final (M5 408 nm)
   * - rail to M5, V2 / V3 / V4 cuts
     - 7,324 stacks to M7, 7 / 7 / 7, then one V5 cut each
     - 7,317 stacks, 7 / 6 / 6
     - 7,317 stacks, 5 / 5 / 5
   * - M5 to M6 crossings
     - none
     - 418, 9 cuts each
     - 418, 7 cuts each
   * - M6 to M7 crossings
     - none
     - 1,237 arrays of 4 x 7
     - 1,237 arrays of 4 x 7

The M5 straps were first drawn 504 nm wide, the widest that the grid builder
allows under the M7 straps. The kit's deck limits M5 to 480 nm across
(M5.W.2), so the final grid draws them 408 nm wide, the next width that the
grid builder accepts; the rails' stacks then hold 5 cuts a via.

.. list-table::
   :header-rows: 1

   * - top, same flow otherwise
     - r12
     - r13
     - final grid, before recovery
   * - global route, edges over capacity
     - 9, by 1 track each
     - 10, by 1 track each
     - 13, by 1 track each
   * - setup / hold at the routed stage
     - +61.9 / +6.3 ps
     - +79.2 / +6.1 ps
     - +96.2 / +6.1 ps
   * - detailed route violations
     - 0
     - 0
     - 0
   * - static drop (sign-off's ir check alone)
     - VDD 1.50%, VSS 2.16%
     - VDD 1.45%, VSS 1.76%
     - VDD 1.61%, VSS 1.83%

The worst points moved from a memory clock buffer at ``u_bank4``'s pin edge
(r12, VSS) to ``u_bank1``'s (r13 and the final grid), both in the strip of
hold buffers before the west bank column. The final grid's narrower M5 gives
back a little of r13's gain. The M5 via sites of the mesh are the same generated
via that the lane's grid uses (there 2 cuts a crossing), so the final
sign-off's DRC judges no new kind of via. Run r13 was not signed off in full;
its grid, with the narrower M5, went into the final run.
