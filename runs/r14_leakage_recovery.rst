r14: leakage recovery, hand-off views and stamps by content
==========================================================

Both levels entered sign-off with no SLVT and over 80% RVT, but with 18.9%
(lane) and 15.4% (top) of their cells in LVT, many of them on paths with
slack to spare. Run r14 adds a leakage recovery stage after routing (after
the ECO stage at the top), which swaps those cells in place to their RVT
twins, and builds the hand-off views of both levels from the recovered
databases. Both levels were built with ``make views THREADS=4`` from a clean
build folder. The top was built with the recovered lane's views, so its
layout differs from run r08's (67,649 cells against 68,923). The method and
its margins are in the specification (Leakage recovery).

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
     - 0 / 15.4 / 84.6%
     - 0 / 4.3 / 95.7%
   * - cells swapped to RVT
     - 
     - 3,408
     - 
     - 7,555
   * - leakage of cells at TT
     - 9.223 uW
     - 6.411 uW
     - 20.217 uW
     - 12.322 uW
   * - setup at SS, stage
     - +42.75 ps
     - +10.01 ps
     - +10.48 ps
     - +10.00 ps
   * - hold at FF, stage
     - +13.17 ps
     - +14.62 ps
     - +12.01 ps
     - +11.02 ps
   * - slew, capacitance and fanout misses
     - 0
     - 0
     - 0
     - 0
   * - setup / hold, sign-off timing
     - 
     - +15.3 / +14.3 ps
     - 
     - not run

The memories' leakage at TT stays at 1,289 uW. Clock tree cells keep their
Vt, and they are most of the LVT left: 477 of the lane's 2,411 and 759 of
the top's 2,893. Timing figures are from single-corner sessions with the
constraints read on the extracted wires, before and after recovery. The
excerpt is in ``runs/excerpts/recovery_r14.txt``.

The first version of the stage timed both corners in one session and read
the constraints before the wires. It left the top at +10.0 ps by its own
count, while a session with SS alone and the constraints read on the wires
gave +5.7 ps at ``res_valid``. The port delays count from the clock pin of
the register nearest the mean clock arrival, and which register that is
depends on the corners loaded and on whether the wires are read. Swapped
flip-flops move the mean a little as well. The stage now times setup as
sign-off does, reads the constraints again on the recovered database and
takes back the swaps that fall below the margin there (149 at the top, in
three readings), and checks hold at FF in a session of its own. The finish
stage and the views also read the constraints after the wires now.

The lane's sign-off timing run (``--only timing,electrical``) was made on
the first version's recovered lane. The lane's recovered database has not
changed since, and the DEF that sign-off read is the same file byte for byte.

Checks seen to fail
-------------------

Both checks of the stage were run once on a bad input. With the batch logic
replaced by a copy that swaps every candidate and keeps it, the lane's
recovery ended with ``recovery: setup at SS -245.78 ps below +10.00`` and
exit 1, and wrote no database. The hold check on the top's recovered
database with a floor of 20 ps ended with ``recovery at FF: hold +11.02 ps
below 20 ps`` and exit 1.

Stamps
------

Every stage of both levels, when rerun with nothing changed, wrote the same
bytes: the lane's stages from floorplan to finish against a build of run r08
made in another session, and the top's clock tree and ECO stages when their
databases were removed and made again. The GDS carried its writing date, and
is now written without it. With everything built:

.. list-table::
   :header-rows: 1

   * - change
     - redone
     - time
   * - every committed file touched, no content changed
     - nothing
     - 6.4 s for both levels, hashing the databases
   * - a comment added to ``flow/cts.tcl``
     - the lane's clock tree stage (the top was not yet built); its database
       came out the same, so nothing after it
     - 11 s for the lane
   * - a comment added to ``flow/recover.tcl``
     - recovery of both levels, whose databases came out the same
     - 69 s
   * - the lane's ``recover_setup_margin`` from 10 to 12 ps
     - the lane's recovery, finish, GDS and views (3,356 swaps, +12.05 ps);
       nothing before recovery. Set back, the same four steps gave the views
       of before, byte for byte
     - 43 s

A change to the lane's views redoes every stage of the top, since each of
them reads the lane's Liberty. That case was not timed here. A stamp holds
the router's version but not the thread count, so a database made at another
count stands until an input changes.

Times at 4 threads
------------------

.. list-table::
   :header-rows: 1

   * - step
     - lane
     - top
   * - recovery at SS
     - 11.7 s
     - 16.7 s
   * - hold check at FF
     - 1.5 s
     - 4.0 s
   * - finish
     - 3.9 s
     - 12.2 s
   * - GDS
     - 3 s
     - 19 s
   * - abstract
     - 0.1 s
     - 0.4 s
   * - Liberty, each corner
     - 1.8 to 2.0 s
     - 3.7 to 3.8 s
   * - SDC, each mode
     - 0.9 to 1.1 s
     - 1.6 to 1.8 s

The whole top, from synthesis to its views, took 11 minutes.

Not run or open
---------------

No full sign-off was run on either recovered level, and the top's recovered
layout has had no sign-off timing run, so the statement of work's condition
(full sign-off on the recovered databases at both levels) is still open. The
ECO and routing stages still read the constraints before the wires, as
before. The three SPEF files of a level are one extraction, since the kit
has one set of extraction rules.
