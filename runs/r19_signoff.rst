r19: make signoff from a clean checkout with the respin
=======================================================

Run r19 is ``make signoff THREADS=8 SIGNOFF_THREADS=12`` on a fresh clone of
commit ``d4ac078`` with an empty build folder. It rebuilt the lane, release
1.0, release 1.1's ECO and the respin to their hand-off views, ran the
sign-off command with ``--record`` on all four, and the project's own checks
of the three tops. The excerpt is ``runs/excerpts/signoff_r19.txt``.

The lane's, release 1.0's and release 1.1's final DEFs of this run are byte
for byte those of run r18's build, whose stamps are those of run r17, so both
releases rebuild unchanged beside the respin.

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - release 1.0 (``hsr``)
     - release 1.1 (``hsr_rev2``)
     - respin (``hsr_respin``)
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 28 passed, ``electrical`` and ``goals`` failed
   * - setup at SS / hold at FF
     - +15.3 / +14.3 ps
     - +15.3 / +7.6 ps
     - +14.8 / +7.6 ps
     - +19.8 / +4.6 ps
   * - power at the workload, TT
     - 5.46 mW
     - 125.72 mW
     - 125.76 mW
     - 125.19 mW
   * - cell area of the level's own cells
     - 4,745.3 um2
     - 6,032.2 um2
     - 6,052.4 um2
     - 5,921.7 um2 (goal then at most 5,900)
   * - placed cells (spares apart)
     - 30,848
     - 41,305
     - 41,453
     - 41,037 (40,751)
   * - own checks
     - pass
     - pass
     - pass
     - equivalence, scan flush, reset check, flat timing, Vt mix,
       leakage and physical targets pass; cell kinds fails its bound of
       5,500 hold cells (7,725)

The respin's two failures:

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between: res_ready,
          s_axi_wdata[23], s_axi_wdata[2], s_axi_wdata[3], s_axi_wvalid
    FAIL  goals        3 of 4 items passed
          fail cell_area_um2: 5921.7 (at most 5900)

``frozen`` (ports, pins, pin order and outline against release 1.1's final
DEF) and every slack item, removal in shift mode among them, pass. The
removal stage padded the core reset's two synchronizer pins with one
``HB4xp67`` each (-0.1 and +12.6 ps before, +59.3 and +61.8 ps after, on
placement estimates).

**Port buffers.** The five ports meet an ``AND4``, ``AO21`` (a cell that
setup repair rebuilt), ``OR2``, ``OA21`` and ``AND2`` directly: the repairs
rebuilt logic behind them and took away the port buffers that the clock tree
stage put in. Release 1.0's and 1.1's layouts kept theirs. The respin's
global route stage now puts a port buffer back wherever a port meets
anything but a plain buffer, inverter or register after the repairs (run
r21).

**Cell area.** The goal was set from run r18, whose pins were placed by the
pin placer. With release 1.1's pins the layout changed and the respin's hold
cells rose to 7,725 (run r20 has the cause found so far). The goal is now set
from run r20.

``signoff run signoff/hsr_respin.toml --release`` was not run on this build,
since the respin had failed.
