r06 and r07: the top's timing closed, and an ECO stage
=======================================================

Run r05 left the top 73.4 ps short of setup at SS over 140 endpoints. Grouped
by start and end, the failing endpoints of its sign-off timing run were:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
   * - a west lane's ``scan_out`` to its port, and ``scan_in`` to the lane
     - 14
     - -87.1, -73.4
   * - a bank writer's token registers into its ``write_data``
     - 62
     - -69.6
   * - a lane's ``word_data`` and ``word_index`` into the collector's capture
     - 12
     - -63.3
   * - a lane's ``word_valid`` into the collector's word counts
     - 25
     - -29.0
   * - a bank's read data into its outer lane (``u_bank3`` to ``u_lane3``)
     - 16
     - -47.8
   * - a writer's ``token_row`` into its block table and counts
     - 12
     - -46.6
   * - the status counters' additions
     - 3
     - -35.0

The scan pins stand on the east edge, so a west lane's chain crossed the
whole die in one cycle, against the func mode's 30% budget on the scan pins.
The writer's paths were a binary token decoded ahead of a 32-to-1 span select
of 64 bits, whose select lines need a large buffer tree. The collector took a
far lane's 208-bit word through its 8-to-1 select in one cycle, and it decided
its grant on the lane's ``word_valid`` as it arrived across the die.

Fixes in the RTL, each from these paths (run r06):

- Each lane chain passes a plain register at its ``scan_in`` and one at its
  ``scan_out`` pin. The scan step keeps them as they are (they are chain
  stages themselves), and the scan flush now takes each chain's inversion
  apart from its length.
- The writer registers its token as one-hot selects of the span (32 bits) and
  of the row (4 bits), so no decoder stands ahead of the select.
- The collector registers each lane's ``word_valid`` and ``word_half`` at the
  spine, counts a word in its ``word_ready`` cycle, and does not grant a lane
  for three cycles after a grant. A word on a lane's pins has then stood still
  for a cycle when it is captured, so ``word_data`` and ``word_index`` are
  two-cycle paths in the SDC. An assertion in the collector checks this in
  every bench run. It was seen to fail (in every run, on every lane) when the
  grant was made on the live ``word_valid`` without the hold-off.

The throughput stayed at 128.0 cycles a tile, also with two spans per cycle
and with one or four heavy lanes.

Run r06 (T10) also carried M7 straps four times as dense over the memories,
for run r04's 2.24% VSS drop at ``u_bank7``. Run r07 (T11) added the status
counts registered ahead of the counters, for r06's +3.8 ps at ``passes[31]``,
and moved the scan stage registers to the row point nearest their pins after
global placement: in r06 the placer had put ``lane_scan_in[16]`` beside lane 4,
so that its port path crossed the die (-42.4 ps after the clock tree, mended
only by repair at global route).

.. list-table::
   :header-rows: 1

   * - 
     - r05 (T9)
     - r06 (T10)
     - r07 (T11)
     - r07 with ECO
   * - setup after placement (ps)
     - 
     - +13.6
     - +85.1
     - 
   * - setup at global route, after repair (ps)
     - +22.2 (T8)
     - +3.2
     - +16.6
     - 
   * - overflow at global route
     - 45
     - 6
     - 
     - 
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - setup at SS, flow's final report (ps)
     - -108.3
     - +3.8
     - -60.2
     - +10.0
   * - setup at SS, sign-off (ps)
     - -73.4 (140 endpoints)
     - +11.9
     - -39.6 (1 endpoint)
     - +21.4
   * - hold at FF, sign-off (ps)
     - met
     - +11.9
     - met
     - +10.6
   * - slew, sign-off
     - 7 pins over
     - pass
     - 32 pins over
     - pass
   * - cells (taps and fillers aside)
     - 65,819
     - 68,604
     - 69,607
     - 69,607

Run r06's sign-off timing (``--only slack,electrical,clocks``, excerpt in
``runs/excerpts/top_timing_r06.txt``) passed setup with +11.9 ps, on
``u_bank3.u_macro/rdata_out[50]`` into ``u_lane3``, an estimate through the
memory's typical-only view. The same run's full sign-off, from a checkout of
its own commit, passed 25 checks and failed drc (49,485 V6 spacing markers in
the power grid's via stacks, which run r08 fixes), ir (a bump's source point
off its strap, fixed in the bump script), levels (the lane's sign-off predated
the top's RTL changes, because the lane is tested inside the top's bench) and
record. Mutants stayed at 24 of 30.

Run r07 routed with one endpoint short: ``u_writer5.token_row_select[1]`` to
``u_writer5.owner[7]``, whose last gate, an AO32x1, drove a long wire into the
flip-flop (147 ps and an 88 ps setup time at a 0.37 ns slew), and 32 pins over
the slew limit around it and under one scan enable buffer. A first ECO with a
general repair touched 15,416 nets and was stopped. The ECO stage that stands
now sizes up, in place, the drivers of pins over 90% of the slew limit (with
the scan enable's case analysis lifted, since a constant net shows no slew)
and the cells slower than 60 ps on failing setup paths: 8 cells, 225 nets
routed again, in two calls of the router (the first left 3 shorts at the west
bank column's mouth). Sign-off timing then passed setup (+21.4 ps), hold
(+10.6 ps), slew and clocks on run r07 with the ECO (excerpts in
``runs/excerpts/top_timing_r07.txt`` and ``top_timing_r07_eco.txt``).
