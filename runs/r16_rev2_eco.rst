r16: revision 2 of the top as an ECO on release 1.0
===================================================

Revision 2 adds eight per-lane overflow bits to ``STATUS`` (bits 23:16) and
reads ``ID`` as 0x48535202. The change was made the way a released block
takes one. The RTL and bench of release 1.0 stay as they are, and
``eco/rev2_rtl.patch`` and ``eco/rev2_bench.patch`` are applied by make to a
copy under ``build/eco/hsr_rev2``. The copy is synthesized with the released
top's script (``build/hsr_rev2/synth.v``), and ``flow/functional_eco.tcl``
builds the difference into the released top's final database
(``build/hsr/final.odb``, after leakage recovery and fillers). Run r16 is the
development of that stage on the build of run r15, ending with the stage as
committed in ``f53e62d`` and ``signoff run signoff/hsr_rev2.toml``. That run
passed 30 checks, ``frozen`` among them, and failed only ``record``, since
``runs/signoff.csv`` had no row for revision 2 yet (a ``--record`` run writes
it). The goals on the change were added after it, from its figures.

What the ECO carries
--------------------

``flow/eco_cones.py`` reads the released netlist and the new synthesis flat,
with registers, memories, lanes and ports as bounds. It gives every net a
signature from 4,096 simulated patterns, each bound drawn by its name so that
both netlists see the same values, and compares the inputs of every register,
clock gate and macro and every output port. A point whose inputs read other
bounds, or the same bounds with other values, has changed. Plain random
patterns found only 4 of the 10 changed read data bits, because the address
decode of ``STATUS`` is met once in a thousand patterns. Patterns drawn with a
quarter to a sixteenth of ones or zeros, together with the comparison of the
bounds read, found all ten.

::

    new registers 24            lane_overflow, clear_lane_seen, clear_lane_overflow
    changed points 10           u_config.s_axi_rdata[0,1,16..23]/D
    registers of the database that the new netlist lacks 0
    cone cells 109
    cone inputs matched to nets of the database 116

The cones of the changed points and of the new registers' inputs are copied
from the new synthesis back to the bounds. Where a cone reaches a net of the
same signature and bounds in the database, the copy stops and reads that net.
The first tries copied the whole cones (192 cells), including copies of the
``aclk`` reset selection and the write decode, which then reached from the
west pins into the spine with slews of 500 to 770 ps at global route.
Matching cut the copy to 109 cells. Every match is covered by the final proof.

The stage
---------

New cells go to the free run of sites nearest the mean of the placed cells
that they share nets with, the fillers there are taken out, and legalization
runs with every start cell locked. The largest move in legalization was
0.03 um. A start net that reaches new cells more than 10 um away gets a
buffer beside its driver for the new loads (54 buffers), so the start net
keeps its load. The new flip-flops take the scan enable of the register named
for their clock, join its chain right behind it, and get three leaf buffers
of their own, fed from the net that drives the nearest leaf buffer of their
clock. Rounds on global routes and then on extracted wires repair hold on
the new and changed registers' data and scan inputs to 7 ps at FF, and slews
of new cells to 288 ps, by sizing a new cell or buffering its output. Only
the nets of new cells and the nets whose pins changed are routed again. The
dead logic of the old read data cones is swept (49 cells). Fillers go back
after routing.

Three clock attachments were tried, with the flow's extracted timing:

.. list-table::
   :header-rows: 1

   * - new flip-flops clocked from
     - result
   * - the leaf of the start register named for their clock
     - 16 loads on one BUFx4 leaf, its old registers 8 ps later, hold into them 1.8 ps
   * - the leaf of the nearest start register, one each
     - one leaf gained 10 fF of wire and launched 12 ps later, setup -4.7 ps
   * - three leaf buffers of their own
     - setup +8.6 ps, hold +7.4 ps, no start register's clock changed

Result
------

::

    cells added 197, removed 49, nets routed again 333
    chain 32: 16 flip-flops added, length 1647
    chain 36: 8 flip-flops added, length 127

Of the 197 cells, 24 are the new scan flip-flops, 109 the new logic, 54
branch buffers, 3 clock leaf buffers, 4 hold buffers and 3 buffers behind new
cells that had no larger size. The equivalence checker proves the ECO's
routed netlist equal to revision 2's RTL in 16 s, with the lane and the
memories at their pins (``make equivalence-hsr_rev2``). The released netlist
against the same RTL fails, as it must.

Before and after, from the released final database and the ECO's final
database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``build/hsr``)
     - revision 2 (``build/hsr_rev2``)
   * - setup at SS, sign-off
     - +15.3 ps
     - +14.8 ps
   * - hold at FF, sign-off
     - +7.6 ps
     - +7.6 ps
   * - static drop VDD / VSS, sign-off
     - 1.51% / 2.08%
     - 1.51% / 2.08%
   * - cells placed
     - 41,305
     - 41,453
   * - Vt mix, SLVT / LVT / RVT
     - 0 / 3.7% / 96.3%
     - 0 / 3.7% / 96.3% (1,540 LVT)
   * - leakage at TT, cells
     - 7.025 uW
     - 7.047 uW
   * - flow's worst setup / hold, extracted
     - +10.2 / +7.6 ps
     - +8.6 / +7.4 ps

Sign-off's worst setup path of revision 2 is the ``SPANS`` counter's carry
from ``u_status.spans[0]`` to ``spans[31]`` (+14.8 ps), whose first net now
also feeds the new read logic of bit 0. In release 1.0 the worst was
``u_beat_ring.bank_pointer[3][2]`` to ``u_writer3.token_row_select[0]``
(+15.3 ps).

The sign-off command's own figures of the change, against the released
DEF: ``cells_added`` 197, ``cells_removed`` 49, ``cells_moved`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 582. It counts every net whose wires
differ, so the router's detours round the new wires count too, where the
stage counts 333 nets whose wires it removed. The goals in
``signoff/hsr_rev2.toml`` bound these at about a tenth over (220 added, 49
removed, none moved or resized, 650 rerouted), so that a rebuild that grows
the change is seen.

The picture ``doc/images/hsr_rev2_eco.png`` shows the new cells alone, with
the lanes and memories of the west half: most stand in the spine beside the
central channel, between the banks of lanes 1 and 4, and a few along the
die's north and south edges.

Failed on the way
-----------------

- The first complete run moved 81 new cells up to
  237 um in legalization, because they had been put at the mean of their
  neighbours inside blocks: the free-run placement above replaced it.
- Cells of the AND4 and AO32 families have no drive above x2, and sizing
  stopped there. Such a cell now gets a buffer for its loads.
- New registers were first created with plain brackets in their names, while
  the start database escapes bus bits. Equivalence and the gate-level runs
  passed, but the sign-off command's power and drop checks stopped because
  the extracted parasitics named nets that the layout did not have. The
  supply pins of the clock leaf buffers were left unconnected (grid check).
  Both were fixed before the run above.
- Shift paths into the inserted flip-flops missed hold by up to 9.7 ps until
  their scan inputs joined the hold rounds.

Not checked
-----------

The cone finder's signatures are a simulation, not a proof; a missed change
would show as a failed proof of the routed netlist. One mutant of the 50
landed in the new logic (the reset value of ``clear_lane_overflow``) and the
``lane_overflow`` run caught it. The bench cannot tell a set-wins fault that
hits ``overflow`` and the lane bits alike from a drop one cycle later, since
the interface gives no drop latency at the ports; the same holds for
``overflow`` in revision 1. Two clearing writes in consecutive ``aclk``
cycles would lose the second, because the ``clk`` side clears on the first
cycle of each strobe only; the AXI slave cannot accept writes that close
(a write's response comes two ``aclk`` cycles after both halves are in), and
the bench cannot issue them either.
