# Virden-HSR

Virden-HSR is the hidden-surface removal unit of a tile-based mobile GPU. It
takes spans of opaque geometry from the rasterizer, bins them by row into
eight span banks, and resolves the nearest (depth, tag) pair at every sample
of a 32 x 32 tile in eight identical resolve lanes. The resolved tags of a
tile leave for shading dispatch as 128 beats of eight samples. The block is
hardened in ASAP7 at 943 ps as two levels: the lane `hsr_lane`, placed eight
times, and the top `hsr` with ten SRAMs.

![The routed top of run r15, without its supply straps](doc/images/hsr.png)

## Targets and results

**Release 1.0. Both levels are signed off**: on a fresh clone of commit
`bd07b59` with an empty build folder, `make signoff` gave SIGNOFF PASS for the
lane and for the top, the release bars (`--release`) passed at both levels, and every one of the project's own checks passed (run
r15, [runs/r15_signoff.rst](runs/r15_signoff.rst); excerpt in
`runs/excerpts/signoff_r15.txt`). Every figure below comes from that run
unless the row names another. `signoff/pending` is empty. Runs are recorded
in [runs/](runs/index.rst).

| target | specification | lane (`hsr_lane`) | top (`hsr`) | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (27 checks) | PASS (29 checks) | r15 |
| setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | slack >= 0 | +15.3 ps | +15.3 ps | r15 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +14.3 ps | +7.6 ps | r15 |
| flat timing across the levels (own script) | slack >= 0 | | setup +15.3 ps at SS, hold +7.6 ps at FF | r15 |
| throughput at eight spans per row | <= 128 cycles a tile | | 128; also at two spans per cycle and with one or four heavy lanes | r15 |
| list depth | 10 to 16 | 13 | | r01 |
| cells | lane about 26,000, top about 16,000 own (limits 52,000 and 32,000 synthesized) | 26,775 synthesized, 30,848 placed | 25,993 synthesized, 41,305 placed | r15 |
| die area, fixed at RTL freeze | lane <= 7,577 um2, top <= 118,395 um2 | 7,576.9 um2 (60.48 x 125.28 um) | 118,394 um2 (421.632 x 280.800 um, 1.5015 to 1) | r15 |
| lane utilization at start | 54% | 53.7% | | r15 |
| channels between lanes | at most 10 um | | 8.64 um, no cells | r15 |
| static IR drop, 3% per rail | lane 0.5%, top 2.5% | VDD 0.11%, VSS 0.12% | VDD 1.51%, VSS 2.08% | r15 |
| Vt mix after leakage recovery | SLVT <= 35%, RVT >= 30% | 0% / 92.2% (from 81.1%) | 0% / 96.3% (from 92.5%) | r15 |
| leakage at TT, before and after recovery | recorded | 9.22 to 6.41 uW | 8.45 to 7.03 uW of cells, 1,289 uW of memories | r15 |
| scan | 4 chains a lane, 4 on clk and 1 on aclk at the top | 4 chains flushed | 37 chains flushed | r15 |
| four-state reset check | no control output unknown after reset | | 551 checks on RTL and netlist, none unknown | r15 |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | 26 of 30, 18 of 20 | r15 |
| coverage | 90% of lines and branches | 99.4% and 99.2% | 99.7% and 99.0% | r15 |
| clock tree | port registers within 47 ps (clk) | 31 ps spread, port skew 20 ps | clk spread 53 ps, port skew 19 ps, aclk 17 ps ahead of clk | r15 |
| slew, capacitance, fanout, clocks | Liberty's and the SDC's limits | pass | pass | r15 |
| DRC, LVS, routing, grid | clean | clean | clean | r15 |
| power at the workload, TT | recorded | 5.46 mW | 125.7 mW, lanes included | r15 |

What stays open or unchecked, with no item failing: crosstalk and noise are
analysed by no check of the project or of the sign-off command, and the top's
repair no longer buffers against them (run r12). Memory paths, power and drop
rest on the macros' typical-only views, scaled per corner, and are
estimates. Six mutants of the top and four of the lane survive; they hold a
clock gate open, which costs only power, hold a result bit that is always 0
at 0, or change nothing that reaches a port, and the check's proof does not
settle them (run r11). On the same build, `signoff run ... --release` gives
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
| `make signoff` | `make views` and revision 2's ECO and views from a clean checkout, then the sign-off command on the lane, the release 1.0 top and the revision 2 top, which records their figures, and the project's own checks of both tops |
| `make eco-hsr_rev2` | revision 2: the patched RTL and bench under `build/eco/hsr_rev2`, its synthesis, and the ECO on the released top's final database |
| `make views-hsr_rev2` | revision 2's GDS and hand-off views in `build/hsr_rev2/views` |
| `make test-rev2` | every testbench run on revision 2 (also part of `make test`) |
| `make own-checks-hsr_rev2` | equivalence of the ECO's netlist and the own checks on revision 2 |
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
| `eco/` | revision 2 of the top: RTL and bench patches, and its make rules |
| `sim/` | simulation models of the two memory macros |
| `tb/` | reference model and self-checking testbench |
| `designs/` | design descriptions for the sign-off command |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and per-level settings |
| `tools/` | the tool include, synthesis script and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and records of decisive runs |
