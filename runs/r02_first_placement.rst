r02: first placement of both levels
===================================

Both levels were taken through floorplan, power grid, scan flop swap, global
and detailed placement and scan stitching (``make place-hsr``), at full size
with the lane at ``LIST_DEPTH`` 16.

.. list-table::
   :header-rows: 1

   * - 
     - hsr_lane
     - hsr
   * - die (um)
     - 63.936 x 127.440
     - 402.624 x 267.840 (1.503 to 1)
   * - starting utilization
     - 53.6%
     - spine only, memories aside
   * - cells after placement and stitching
     - 30,386
     - 31,925
   * - chains (flops)
     - 1685, 1685, 1685, 1684
     - clk: 1235, 1235, 1235, 1234; aclk: 119
   * - WNS / TNS at SS (ps)
     - +53.5 / 0
     - +59.9 / 0
   * - slew violations
     - 0
     - 319

Placement with the placer's own timing-driven buffering added 16,000 buffers
to the top, most of them on the lanes' 208-bit result buses. Placing without
it and repairing afterwards gave 27,652 cells and +85 ps on the same netlist,
so both levels now place first and repair after.

A fence that held the lane's slices apart from a control strip by the spine
edge raised routing demand about fourfold, added 12% of wire length and cost
43 ps, so it was dropped. The pins alone now pull the reader and key stage to
the spine edge and the slices to the far side.

Soft blockages in the 8.64 um channels between lanes let placement put 136
cells there and cost 136 ps at the top, so the channels are hard blockages.
Banks spaced 4.32 um apart gave 139 congested spots at a trial global route,
and 77 at 8.64 um, which is the spacing now used.

The 319 slew violations are on the outer lanes' outputs, which drive about
75 um of wire over the inner lanes (about 15 fF) while the lane was built
for 4 fF. A trial with 15 fF on the lane's outputs kept the lane at +41.8 ps
and cleared them; the lane's constraints take that load from here on.

Not checked: hold, routed wires, and the top's IR drop.
