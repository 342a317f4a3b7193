r24: revision 3 as a metal-only change on release 1.2 (work in progress)
=========================================================================

Revision 3 of the top adds ``STATUS[26:24]`` ``first_overflow_lane`` and
reads ``ID`` as 0x48535203 (doc/interface.rst, Revision history and
STATUS). Its layout, the level ``hsr_rev3``, is release 1.2's final
database (``build/hsr_respin/final.def``, after leakage recovery and fill)
with spare cells rewired and nothing else changed. This record covers the
session builds of the change; release 1.3 is **not signed off** yet: no
sign-off run of the final layout has passed, and no clean-checkout ``make
signoff`` has run with revision 3 in it.

How it is built
---------------

``make views-hsr_rev3`` (``eco/rev3.mk``):

1. The RTL and bench patches (``eco/rev3_rtl.patch``, ``eco/rev3_bench.patch``)
   are applied to copies of revision 2's patched sources under
   ``build/eco/hsr_rev3``, and the patched RTL is synthesized with the
   top's script and settings. That netlist (26,071 cells) is the reference
   of the ECO's own check; none of its cells is placed.
2. ``flow/spare_eco.py`` maps the change, written by hand in the spare
   groups' gate kinds (``eco/rev3_spares.v``, bound to the release's nets by
   ``eco/rev3_spares.tsv``), onto the spare cells. Gates whose function an
   existing net within 25 um already carries stand down for that net. It
   then checks, over every value of the registers and ports read, that the
   patched database's next state of every register that the change reaches
   equals the new synthesis's (seven points: ``s_axi_rdata[0]``, ``[24]``
   to ``[26]`` and the three bits of ``first_overflow_lane``), and places
   the gates on free spare cells by annealing (fixed seed) on half-perimeter
   wire, with a cost for wire beyond what each driver may take (below).
3. ``flow/spare_eco.tcl`` makes the edits in a scratch session read from
   the DEF. Every net of the release becomes special wire, so that the
   router moves none of them; a net that only gains pins keeps its wire and
   gets a pin of its own on the nearest M2 or M3 piece of it to branch
   from; nets that lose pins (the groups' tie nets and the three old
   next-state nets) are routed anew. The changed nets are routed on M2 and
   M3 only.
4. ``flow/splice_def.py`` splices the new wire into the release's DEF; every
   other net keeps its text.
5. ``flow/spare_eco_final.tcl`` reads the spliced DEF afresh, checks
   routing rules (0 faults), antennas and placement, extracts it with
   OpenROAD's own extractor (``flow/rcx_extract.tcl``), checks that every
   net that the change touched is one piece in the extracted tree
   (``flow/spef_connected.py``), times it in the respin's scenes, and fails
   on any pin of the change over 304 ps of slew at SS.

Function and bench
------------------

The design file allows twelve bench runs (``signoff help function``), and
revision 2 has twelve. The checks of the new field therefore run in the
``lane_overflow`` run, after revision 2's checks, and keep a test name of
their own (``first_overflow``) for debugging. They cover the first drop to
each lane, several lanes in one cycle (lowest kept), later drops, the
clears of ``overflow`` and of single lane bits, writes that leave the field,
a drop meeting the clear, both resets and the field read while
``overflow`` is clear. A first version with a thirteenth run failed the
design check (``bench/runs: 13 runs (at most 12)``).

``make bench-rev3-broken`` (``eco/rev3_broken.sh``) runs the
``lane_overflow`` run on three copies of revision 3's RTL with the field's
rule broken. Each fails (this session):

.. list-table::
   :header-rows: 1

   * - broken copy
     - result
   * - the highest lane wins
     - caught, 30 error lines; first at cycle 69,483, drops in lanes 09 in one cycle read lane 3
   * - a later drop overwrites the field
     - caught, 30 error lines; first at cycle 1,663, after a clear of ``overflow``
   * - a drop that meets the clear keeps the old lane
     - caught, 12 error lines; first at cycle 72,755

None of these fails on ``ID`` alone: the copies keep 0x48535203. The script
itself fails when a copy passes: with a case that edits only a comment, it
printed ``MISSED harmless_comment: lane_overflow passes`` and exited 1. Weaknesses
of the bench's new checks: in general traffic the model accepts any lane
whose drop lies within eight ring entries of the first, and checks the exact
lowest lane only in single held beats; the cycle in which a drop meets a
clear is inferred from port timing; Verilator and the simulator draw
different stimulus from the same seed (as before, several random draws in
one argument list).

Sign-off's lock, design, bench, coverage and mutants checks pass on
revision 3 (this session, ``--only lock,design,bench,mutants,coverage``, as
CI runs them): mutants 26 of 30 caught (86.7%) and 18 of 20 in control logic
(90%), as for revision 2. None of the 50 drawn mutants lies in the new
field's logic, so the draw says nothing about it; the broken copies above
stand for it. The early sign-off on revision 3's synthesized netlist
(``--early``) passes its constraint checks.

The change on the spare cells
-----------------------------

The final mapping (``build/hsr_rev3/reports/spare_eco.rpt``): 47 gates of
the change, 5 of which stand down for existing nets (``clear_overflow``,
``drop_0``, ``drop_4``, ``drop_6`` and the status reset's buffered copy),
so 42 spare gates and 3 spare flip-flops are used, in groups 1, 2, 4, 5,
7, 9, 10, 15 and 19. The status and read logic of the top lies at x 133 to
164 um, y 136 to 146 um; only groups 1 (142.8, 137.3) and 2 (153.1, 144.9)
lie within 20 um of it; they gave 12 of the change's gates. The other 33
spare cells, the three flip-flops among them, come from groups 40 to 80 um
away (4, 5, 7, 9, 10, 15 and 19). This is a
finding against the spare mix of doc/specification.rst (Spare cells): the
groups are placed by share of cells, which puts most of them in the
crossbar and the banks, and none of them beside the register block, which
is where a change of registers is most likely.

The field's three spare flip-flops stay where they are on their chains; the
chains' order and lengths are unchanged (the scan connections of the DEF are
not touched).

Failures on the way, and what each led to
-----------------------------------------

* **The first full sign-off run** of the change (previous session's build,
  first placement, no ``--record``) gave SIGNOFF FAIL, 27 checks passed.
  Setup +19.8 ps at SS, hold +1.06 ps at FF, power 125.06 mW. Failed:
  ``design`` (13 runs, above), ``parasitics`` (net ``_06719_``, below),
  ``electrical`` (slew 0.3204 ns at ``spare_1_6/A2`` against 0.32 ns, at SS
  in both modes) and ``record`` (not asked for).
* **An open in the extracted wire.** Net ``_06719_`` (``clear_seen``'s QN),
  which gains a pin, was read in two pieces: the router's branch ran along
  the held M2 wire from the branch pin to the wire's end, and the piece
  drawn twice broke the extractor's tree. A copy of the DEF without the
  doubled piece extracted in one piece; splitting the held segment or
  reversing the branch did not. ``flow/splice_def.py`` now trims each branch
  segment that runs on the same layer and line as held wire (22 to 24
  segments a run; the routing check's 24 same-net overlaps went to 0), and
  ``flow/spef_connected.py`` checks every touched net in the stage. That
  check fails on the first layout's SPEF (``OPEN _06719_: 4 pins in 2
  pieces``) and passes on the trimmed one (73 nets).
* **Slew.** The spare ``SDFHx1`` holding bit 2 drove 106 um of wire to the
  read data gate, 0.3204 ns at SS. The change now takes each field bit to
  the read data through a spare ``BUFx4``. The placement then adds a cost
  for wire beyond a reach for each driver kind: spare gates of drive 1,
  75 um; spare ``INVx2``, 85 um; ``BUFx4``, 200 um; a database driver,
  60 um, and 35 um for the eight drop flip-flops, whose nets carry an adder's
  carry inputs already (``reach=`` in ``eco/rev3_spares.tsv``). The reaches
  come from this session's readings, each a layout: the status reset's
  flip-flop 63 um more read 0.302 ns; ``drop_q[2]`` and ``[3]`` 60 to 78 um
  more, 0.317 ns; ``drop_q[5]`` 76 um more, 0.305 to 0.312 ns; an ``INVx2``
  over 100 and 117 um, 0.311 and 0.308 ns. Reaches of 40 um for database
  drivers and 60 um for spare gates spread the logic over groups 0 to 19,
  and one path missed setup at SS by 26.7 ps; that setting was dropped.
* **The ECO's own slew limit.** With the ECO reading sign-off's parasitics,
  the change's pins are held to 304 ps at SS (5% under the kit's 320 ps),
  where the top's stages hold 288 ps against the router's own extraction.
  On one layout of this session that the ECO read at up to 311.6 ps
  (``spare_15_4/B``), sign-off's ``electrical`` check passed, 13 of 13
  items (``--only electrical``, ``build/signoff/rev3_try1``). That layout
  was not kept.
* **Equivalence.** The proof of the routed netlist against revision 3's RTL
  gave no answer (exit 2): it found no partner for the three spare
  flip-flops under their spare names (``registers without partner``), and
  then differences it could not trace. On a copy of the netlist in which
  the three instances take the names of the registers that they hold, the
  same job proved the netlist equal (exit 0, mode replace, scan held off),
  on the first layout. ``make equivalence-hsr_rev3`` now proves such a copy
  (``flow/name_spare_registers.py``); only instance names differ.

The final layout of this session
--------------------------------

From ``build/hsr_rev3`` (``make views-hsr_rev3``):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (the edits change connections only; sign-off's goals read
       them in the run below)
   * - nets: new, gaining pins, losing pins
     - 42, 26, 13
   * - routing check of the spliced layout
     - 0 faults, 0 overlaps
   * - touched nets in one piece in the extracted wire
     - 76 of 76 (a group's tie net left with one pin has no entry)
   * - slew of the change's pins at SS
     - none over 304 ps
   * - setup at SS / hold at FF, whole top, ECO's reading
     - +19.8 ps / +1.1 ps (release 1.2's thin hold path, untouched)
   * - new paths, setup at SS
     - +36.0 ps at least (``drop_q[2]`` to the field's bit 2)
   * - new paths, hold at FF
     - +46.3 ps at least (the field's own feedback)
   * - layers whose masks change
     - M1, V1, M2, V2, M3: 5 (M1 only where vias from M2 land on pins);
       V0, V3 and M4 to M9 with their vias and the pads are kept and listed
       in ``[frozen] layers``

The extraction difference of run r22
------------------------------------

Run r22 found sign-off reading the trunk buffer ``clkbuf_3_2_0_clk`` about
7 ps slower than the flow, which left release 1.2 with +1.1 ps of hold at
FF where the flow read +9.3 ps. Comparing the two extractions of the same
DEF net by net:

* OpenROAD's extractor, which sign-off runs, makes each via-free run of wire
  one resistor and puts all of its coupling capacitance at the far node.
  The trunk net ``clknet_2_1_0_clk`` has a 104 um M7 run: one 1,302 ohm
  resistor with 6.81 fF of coupling at its end, about 4.4 ps more than the
  same capacitance spread along the wire.
* It also couples diagonally from M7 through M6 to M5 wires (3.2 fF more on
  this net, about 3.1 ps), where the router's extraction adds 0.12 fF.

The router's own extraction splits the run into 27 pieces. None of its
options came closer than +8.70 ps on the thin path. Power straps, via and
pin resistance and the tree's non-default rule were ruled out. The fix is
in the ECO stage: it writes the DEF, runs OpenROAD's extractor with the
same rules and cut resistances (``flow/rcx_extract.tcl``; its SPEF is byte
for byte the one that sign-off writes for the same DEF), and reads that
SPEF back. The thin hold path then reads +1.106 ps in the ECO against
+1.105 ps at sign-off (before: +9.3 ps against +1.1 ps), and clock nets
more than 5% off sign-off's delay went from 547 of 647 to 0 of 647. It
costs 31.5 s a run against 2.6 s. With the same SPEF, the two timers still
differ slightly on some setup ends (``scan_out[30]``; the worst register
path +19.85 ps against +20.73 ps), which stays open. The path is untouched
by the change, so its +1.1 ps stays as in release 1.2.

Open at the end of this session
-------------------------------

(Run r25 has since closed the first three items on a clean build: the
whole sign-off run of revision 3 passed with 30 checks, drc, levels and the
goals among them, ``nets_rerouted`` is bounded at 85 from its 77, and the
integration notes describe revision 3's timing arcs.)

* A full sign-off run of this session's final layout (``signoff run
  signoff/hsr_rev3.toml -j 8``, without ``--record``) had not ended when
  the session did. By then these checks had passed: lock, size, structure,
  design, bench, crossings, equiv, coverage, frozen (21 items, base_layers
  and clock_tree kept, no ``except``), gatesim, rtl, placement, grid,
  parasitics, electrical (13 items), slack (45 items), corners, mutants,
  lvs, power, macros, exceptions, constrained, clocks, sdc, ir and routing;
  antenna is N/A (the kit has no antenna rules). drc, levels, goals, faults
  and record had not reported. record would fail in this run, since no
  row of ``hsr_rev3`` is in runs/signoff.csv until a run with ``--record``.
  The flat timing check, which reads that run's report, failed for want of
  it ("no sign-off report ... to compare with") and is to be run again.
* ``make signoff`` from a clean checkout with revision 3 has not run, nor
  ``--release`` on ``hsr_rev3``.
* The ``nets_rerouted`` goal is not set from a passing run, and the
  integration notes do not yet describe revision 3's timing arcs.

Own checks on the final layout
------------------------------

Run one by one on this session's build (not as ``make
own-checks-hsr_rev3`` in one call):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence with revision 3's RTL (``make equivalence-hsr_rev3``)
     - proved (exit 0), spares named after their registers, scan held off
   * - scan flush
     - PASS: 37 chains, lengths 1 x 127, 24 x 1,550, 8 x 1,551, 3 x 1,641,
       1 x 1,642, as in release 1.2; 0 mismatches
   * - four-state reset check, RTL and netlist
     - PASS: 551 checks each, none unknown (the same count as revision 2).
       This version of the check read no register; from commit ``3dd47c9``
       it reads every register after reset (run r25: 559 checks, none
       unknown)
   * - Vt mix
     - PASS: 0% SLVT, 3.7% LVT, 96.3% RVT of 35,690 cells
   * - leakage at TT
     - PASS: cells 6.138 uW, as release 1.2 after recovery
   * - physical targets
     - PASS
   * - cell kinds
     - PASS: 45 spare cells in use (3 ``BUFx4``, 4 ``AO22x1``, 3
       ``SDFHx1``, 7 ``NOR2x1``, 7 ``AOI21x1``, 4 ``NAND2x1``, 6
       ``OAI21x1`` and 11 ``INVx2``), 241 unused
   * - flat timing with the lanes
     - running at the end of the session; no result

``doc/images/hsr_rev3_spares.png`` (``make doc/images/hsr_rev3_spares.png``,
from this session's final DEF) rings the 26 spare groups in red and marks
the 45 cells in use in green.
