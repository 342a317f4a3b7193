# Virden-HSR

Virden-HSR is the hidden-surface removal unit of a tile-based mobile GPU. It
takes spans of opaque geometry from the rasterizer, bins them by row into
eight span banks, and resolves the nearest (depth, tag) pair at every sample
of a 32 x 32 tile in eight identical resolve lanes. The resolved tags of a
tile leave for shading dispatch as 128 beats of eight samples. The block is
hardened in ASAP7 at 943 ps as two levels: the lane `hsr_lane`, placed eight
times, and the top `hsr` with ten SRAMs. Three releases of the top share the
lane: release 1.0 (`hsr`), release 1.1 (`hsr_rev2`, revision 2 of the top as
an ECO on 1.0) and release 1.2 (`hsr_respin`, revision 2 in a fresh layout
with less hold padding and spare cells) and release 1.3 (`hsr_rev3`,
revision 3 as a metal-only change on 1.2).

![The routed top of release 1.0 (runs r15, r17, r19 and r23, the same layout), without its supply straps](doc/images/hsr.png)

Release 1.1's ECO placed its new cells in the spine and along the edges
([doc/images/hsr_rev2_eco.png](doc/images/hsr_rev2_eco.png), new cells alone).
Release 1.2's 26 spare cell groups are ringed in
[doc/images/hsr_respin_spares.png](doc/images/hsr_respin_spares.png).

## Targets and results

**Releases 1.0, 1.1, 1.2 and 1.3 are signed off.** Release 1.0 is the lane and
the top as first signed off (run r15). Release 1.1 is revision 2 of the top,
which adds per-lane overflow bits to `STATUS` and reads `ID` as 0x48535202
(doc/interface.rst), made as an ECO on release 1.0's routed top with the same
lanes (run r16, [runs/r16_rev2_eco.rst](runs/r16_rev2_eco.rst); the RTL and
bench change is in `eco/`). Release 1.2 (`hsr_respin`) is revision 2's RTL in
a fresh layout of the top, with hold repaired as sign-off reads it and 26
groups of spare cells (doc/specification.rst, Respin of the top; runs r18 to
r23).

On a fresh clone of commit `b141298` with an empty build folder, `make
signoff` rebuilt everything and gave SIGNOFF PASS for the lane and releases
1.0, 1.1, 1.2 and 1.3, every own check of the four tops passed on that
build, and `signoff run signoff/hsr_rev3.toml --release` passed on it (run
r26, [runs/r26_signoff.rst](runs/r26_signoff.rst); excerpt in
`runs/excerpts/signoff_r26.txt`). The databases of all five levels are byte
for byte those of runs r23 and r25. Release 1.2's `--release` run passed on
run r23's build of commit `a125a0d`
([runs/r23_signoff.rst](runs/r23_signoff.rst)). The databases of releases 1.0 and 1.1
are byte for byte those of runs r17 and r19, and their figures are run
r17's. The table's figures for the lane and releases 1.0 and 1.1 come from
run r19 (equal to r17 and r23) unless the row names
another run. `signoff/pending` is empty. Runs are recorded in
[runs/](runs/index.rst).

| target | specification | lane (`hsr_lane`) | top, release 1.0 (`hsr`) | top, release 1.1 (`hsr_rev2`) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (27 checks) | PASS (29 checks) | PASS (30 checks, `frozen` against 1.0's DEF among them) |
| setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | slack >= 0 | +15.3 ps | +15.3 ps | +14.8 ps |
| hold at FF, 8 ps uncertainty | slack >= 0 | +14.3 ps | +7.6 ps | +7.6 ps |
| flat timing across the levels (own script) | slack >= 0 | | setup +15.3 ps at SS, hold +7.6 ps at FF | setup +14.8 ps at SS, hold +7.6 ps at FF |
| throughput at eight spans per row | <= 128 cycles a tile | | 128; also at two spans per cycle and with one or four heavy lanes | 128, the same runs |
| list depth (run r01) | 10 to 16 | 13 | | |
| cells | lane about 26,000, top about 16,000 own (limits 52,000 and 32,000 synthesized) | 26,775 synthesized, 30,848 placed | 25,993 synthesized, 41,305 placed | 26,062 synthesized, 41,453 placed |
| size of the ECO (own goals, run r16) | at most 220 cells added, 49 removed, 0 moved or resized, 650 nets rerouted | | | 197 added, 49 removed, 0 moved, 0 resized, 582 nets rerouted |
| die area, fixed at RTL freeze | lane <= 7,577 um2, top <= 118,395 um2 | 7,576.9 um2 (60.48 x 125.28 um) | 118,394 um2 (421.632 x 280.800 um, 1.5015 to 1) | the same outline and pins |
| lane utilization at start | 54% | 53.7% | | |
| channels between lanes | at most 10 um | | 8.64 um, no cells | 8.64 um, no cells |
| static IR drop, 3% per rail | lane 0.5%, top 2.5% | VDD 0.11%, VSS 0.12% | VDD 1.51%, VSS 2.08% | VDD 1.51%, VSS 2.08% |
| Vt mix after leakage recovery | SLVT <= 35%, RVT >= 30% | 0% / 92.2% (from 81.1%) | 0% / 96.3% (from 92.5%) | 0% / 96.3% |
| leakage at TT, before and after recovery | recorded | 9.22 to 6.41 uW | 8.45 to 7.03 uW of cells, 1,289 uW of memories | 7.05 uW of cells after the ECO |
| scan | 4 chains a lane, 4 on clk and 1 on aclk at the top | 4 chains flushed | 37 chains flushed | 37 chains flushed, two of them longer (doc/integration.rst) |
| four-state reset check | no control output unknown after reset | | 551 checks on RTL and netlist, none unknown | 551 on the patched RTL and the ECO's netlist, none unknown |
| equivalence with the RTL (own proof) | proved | proved | | ECO netlist proved equal to revision 2's RTL |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20; the one in the new logic caught |
| coverage | 90% of lines and branches | 99.4% and 99.2% | 99.7% and 99.0% | 99.7% and 99.0% |
| clock tree | port registers within 47 ps (clk) | 31 ps spread, port skew 20 ps | clk spread 53 ps, port skew 19 ps, aclk 17 ps ahead of clk | clk spread 56 ps, port skew 24 ps, new flip-flops on three leaf buffers of their own |
| slew, capacitance, fanout, clocks | Liberty's and the SDC's limits | pass | pass | pass |
| DRC, LVS, routing, grid | clean | clean | clean | clean |
| power at the workload, TT | recorded | 5.46 mW | 125.7 mW, lanes included | 125.8 mW |

Release 1.1 leaves these open: the cone finder of the ECO compares by
simulated signatures, so only the final proof of the routed netlist, which
passed, shows that it missed nothing; one mutant of 50 landed in the new logic
(caught); the bench cannot tell a set-wins fault that hits `overflow` and the
lane bits alike from a drop a cycle later, as for `overflow` in release 1.0;
setup of the revision 2 top is 0.4 ps lower than release 1.0's, on the
`SPANS` counter's carry from bit 0, whose net now also feeds the new read
logic (run r17).

### Release 1.3 (`hsr_rev3`)

Release 1.3 is revision 3 of the top: `STATUS[26:24]` `first_overflow_lane`
and `ID` 0x48535203 (doc/interface.rst), made as a metal-only change on
release 1.2's final database by rewiring its spare cells, with no cell
added, removed, moved or resized (`make views-hsr_rev3`,
[runs/r24_rev3_eco.rst](runs/r24_rev3_eco.rst)). The change uses 42 spare
gates and 3 spare flip-flops in 9 groups and changes the masks of M1, V1,
M2, V2 and M3 only.

Revision 3's sign-off run gave **SIGNOFF PASS, 30 checks** first in run
r25 (clean clone of `3dd47c9`, [runs/r25_signoff.rst](runs/r25_signoff.rst),
which recorded the hsr_rev3 rows of `runs/signoff.csv`) and again in the
clean `make signoff` of run r26 (commit `b141298`, the same database and
the same figures), where `--release` passed with 31 checks:

| target | specification or goal | release 1.2 (`hsr_respin`, runs r23 and r26) | release 1.3 (`hsr_rev3`, runs r25 and r26) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (31 checks); `--release` PASS | PASS (30 checks); `--release` PASS (31 checks, `record` compared) |
| frozen against release 1.2's DEF, no `except` | base_layers, clock_tree and untouched layers kept | | 21 of 21 items, 0 changes (V0, V3, M4 to V9, Pad) |
| size of the change (own goals) | 0 cells added, removed, moved, resized; nets rerouted at most 85 | | 0, 0, 0, 0; 77 nets |
| setup at SS / hold at FF | slack >= 0 | +20.7 / +1.1 ps | +20.7 / +1.1 ps (+1.087) |
| flat timing across the levels (own script) | slack >= 0 | setup +15.3 ps, hold +1.1 ps | setup +15.3 ps, hold +1.1 ps |
| static IR drop, top's share | VDD and VSS <= 2.5% | 1.45% / 2.02% | 1.45% / 2.02% |
| power at the workload, TT | recorded | 125.05 mW | 125.06 mW |
| TT leakage of cells | recorded | 6.14 uW | 6.138 uW |
| scan | 37 chains, full scan | 37 flushed | 37 flushed, the same lengths, 3 spare flip-flops now holding the field |
| four-state reset check | no control output or register bit unknown after reset | pass | 559 checks on RTL and netlist, every register read, none unknown |
| equivalence with the revision's RTL (own proof) | proved | proved | proved, spares and scan held off |
| spare cells | | 286 in 26 groups | 45 in use, 241 unused ([doc/images/hsr_rev3_spares.png](doc/images/hsr_rev3_spares.png)) |

Revision 3's bench passes (its field checks run inside the `lane_overflow`
run, since the design file allows twelve runs) and fails on three broken
copies of the RTL (`make bench-rev3-broken`). The integration notes
(doc/integration.rst, Revision 3) say what the chip sees change: the same
abstract and chains; with the same extraction only `aclk`'s minimum period
moves (the `STATUS[24]` read now runs through two spare gates, 595 ps of
slack at SS), while revision 3's views, written from OpenROAD's extractor,
differ from release 1.2's by up to 25 ps on most arcs from the extraction
alone (`make arcs-hsr_rev3`).

Left open in release 1.3: in run r26 the release run and the own checks
ran beside the make on the same build, each own check once its top's
sign-off run had ended, and the make's own step, which repeats them one top
after another, passed those of releases 1.0 and 1.1 a second time and was
stopped during release 1.2's, so the make itself has no exit status The spare groups lie 40 um or more from the
register block except two, a finding against the spare mix
(doc/specification.rst); the read path of `STATUS[26:24]` therefore runs to
distant groups. The views of releases 1.0 to 1.2 were written from the
router's extraction, which reads boundary arcs up to 25 ps apart from the
extraction that sign-off uses. Hold at FF keeps +1.1 ps, as in release 1.2.

### Release 1.2 (`hsr_respin`)

Figures of run r23 (clean checkout of `a125a0d`, the same layout as the
session build's run r22) against release 1.1 (run r19), from the same bench
activity and the same commands
([runs/r23_signoff.rst](runs/r23_signoff.rst),
[runs/r22_respin_hold.rst](runs/r22_respin_hold.rst)):

| target | specification or goal | release 1.1 (`hsr_rev2`) | release 1.2 (`hsr_respin`, run r23) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (30 checks, r19) | PASS (31 checks, `frozen` against 1.1's DEF and the goals among them); `--release` PASS |
| setup at SS / hold at FF | slack >= 0 | +14.8 / +7.6 ps | +20.7 / +1.1 ps |
| flat timing across the levels (own script) | slack >= 0 | setup +14.8 ps, hold +7.6 ps | setup +15.3 ps, hold +1.1 ps |
| static IR drop, top's share | VDD and VSS <= 2.5% | 1.51% / 2.08% | 1.45% / 2.02% |
| Vt mix after recovery | SLVT <= 35%, RVT >= 30% | 0% / 96.3% | 0% / 96.3% (from 92.7%) |
| placed cells, spares apart | fewer than 1.1 | 41,453 | 35,404 |
| hold buffers (own bound 2,320) | fewer than 1.1 | 8,383 (697 um2) | 2,108 (167 um2) |
| cell area of own cells (goal 5,740 um2) | below 1.1 | 6,052.4 um2 | 5,596.9 um2 |
| power at the workload, TT (goal 125.7 mW) | below 1.1 | 125.76 mW | 125.05 mW |
| TT leakage of cells, before and after recovery | recorded | 7.05 uW after the ECO | 7.48 to 6.14 uW |
| spare cells | about 1% of own cells in groups of ten | none | 286 in 26 groups, on the scan chains (41 uW of clock pin power at TT) |
| scan | 37 chains, full scan | 37 flushed | 37 flushed, the chains on `clk` at 1,641 or 1,642 stages |
| equivalence with revision 2's RTL (own proof) | proved | proved | proved, spares and scan held off |

Left open in release 1.2: hold at FF keeps only +1.1 ps at sign-off, on a
scan path between two bank writers that the flow's own extraction reads at
+9.3 ps, since sign-off's extraction reads one trunk buffer of the clock tree
7 ps slower (run r22); two hold cells in the collector pad ends that meet
hold without them, under the flow's 8 ps margin; the scene session chooses
the ports' reference register on the unwired tree, and reading the
constraints after the wires broke setup at global route (run r20); the
removal of the reset pins in shift mode is repaired by a stage of its own,
not by the repairs, which read the functional mode only; the spare
flip-flops all clock on `clk`, so a change in the `aclk` domain has no spare
flop of its own clock; the port buffers put back after global route (320)
cost cells that release 1.1 did not need.

What stays open or unchecked in every release, with no item failing: crosstalk and noise are
analysed by no check of the project or of the sign-off command, and the top's
repair no longer buffers against them (run r12). Memory paths, power and drop
rest on the macros' typical-only views, scaled per corner, and are
estimates. Six mutants of the top and four of the lane survive; they hold a
clock gate open, which costs only power, hold a result bit that is always 0
at 0, or change nothing that reaches a port, and the check's proof does not
settle them (run r11). On run r15's build, `signoff run ... --release` gave
SIGNOFF PASS at both levels (lane 28 checks, top 30). The tools that the project needs are listed in
[tools/README.rst](tools/README.rst).

## Building

The project needs the installed tools described in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker), OpenROAD
and KLayout for pictures and the GDS, Verilator, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a
level off. The test command is `make test`.

| command | what it does |
|---|---|
| `make test` | every testbench run in the simulator (the test command) |
| `make synth` | synthesis of both levels |
| `make place-hsr` | both levels through placement and scan stitching |
| `make floorplan-check-hsr` | floorplan and scan targets on the top's placed design |
| `make views` | both levels to GDS, with the top's ECO stage and leakage recovery at both levels, and the hand-off views in `build/LEVEL/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode; see doc/integration.rst) |
| `make signoff` | `make views`, revision 2's ECO and views and the respin's layout and views from a clean checkout, then the sign-off command on the lane and the three tops, which records their figures, and the project's own checks of every top (`SIGNOFF_THREADS` sets the sign-off command's threads apart from the layout's `THREADS`) |
| `make eco-hsr_rev2` | revision 2: the patched RTL and bench under `build/eco/hsr_rev2`, its synthesis, and the ECO on the released top's final database |
| `make views-hsr_rev2` | revision 2's GDS and hand-off views in `build/hsr_rev2/views` |
| `make test-rev2` | every testbench run on revision 2 (also part of `make test`) |
| `make own-checks-hsr_rev2` | equivalence of the ECO's netlist and the own checks on revision 2 |
| `make views-hsr_respin` | release 1.2: revision 2's RTL through every layout stage of the top, with spare cells, to its views in `build/hsr_respin/views` |
| `make own-checks-hsr_respin` | equivalence of the respin's netlist with revision 2's RTL, the own checks on the respin, its cell kinds with the bounds on hold and spare cells, and the reports below |
| `make views-hsr_rev3` | release 1.3: revision 3's patched sources, synthesis, the metal-only change on release 1.2's database, its GDS and views in `build/hsr_rev3/views` |
| `make bench-rev3-broken` | revision 3's bench on three copies of its RTL with the new field's rule broken; each must fail |
| `make own-checks-hsr_rev3` | equivalence of revision 3's netlist and the own checks on it |
| `make hold-groups` | hold buffers of releases 1.1 and 1.2 by what they pad, with the hold slack at FF of their ends with and without them |
| `make spare-power` | power of the respin's spare cells at TT |
| `make recovery-figures` | Vt mix and leakage at TT of each level before and after leakage recovery |
| `make cell-kinds` | each level's placed cells by the step that added them |
| `make ci` | what `.ci/run` checks on every landing |
| `make pictures` | the layout pictures in `doc/images/` |
| `make own-checks` | the project's own checks: scan flush, four-state reset check, flat timing, Vt mix, leakage, physical targets |

Build products go to `build/`, which is never committed. Every layout stage
is stamped by the content of its inputs, so a stage is redone only when one of
them changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (release 1.0) |
| `eco/` | revisions 2 and 3 of the top: RTL and bench patches, revision 3's change in spare gate kinds and its bindings, and their make rules |
| `sim/` | simulation models of the two memory macros |
| `tb/` | reference model and self-checking testbench |
| `designs/` | design descriptions for the sign-off command |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, per-level settings, and the respin's make rules and stages |
| `tools/` | the tool include, synthesis script and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and records of decisive runs |
