# Virden-HSR

Virden-HSR is the hidden-surface removal unit of a tile-based mobile GPU. It
takes spans of opaque geometry from the rasterizer, bins them by row into
eight span banks, and resolves the nearest (depth, tag) pair at every sample
of a 32 x 32 tile in eight identical resolve lanes. The resolved tags of a
tile leave for shading dispatch as 128 beats of eight samples. The block is
hardened in ASAP7 at 943 ps as two levels: the lane `hsr_lane`, placed eight
times, and the top `hsr` with ten SRAMs. The build here is release 1.3.1:
revision 3 of the top (level `hsr_rev3`) in a fresh layout, with a lane whose
reader reads ahead, so that four lanes with four rows of 16 spans each keep
the output at a tile per 128 cycles.

![The routed top of release 1.3.1 (run r27), without its supply straps](doc/images/hsr_rev3.png)

The top's 26 spare cell groups are ringed in
[doc/images/hsr_rev3_spares.png](doc/images/hsr_rev3_spares.png).

## Targets and results

**The lane and release 1.3.1 pass sign-off; one own goal is missed.** On
commit `e7cbdc9`, `make signoff THREADS=8 SIGNOFF_THREADS=12` redid the
layout stages whose inputs had changed (both levels from their scan
stitching on), gave SIGNOFF PASS for both (27 and 30 checks) and passed
every own check but one; the same files built the same final DEF and GDS
of both levels from an empty folder. The miss: the cell kinds of revision 3
count 2,327 hold buffers against the project's bound of 2,320 (run r22's
2,108 with a tenth in hand), so the make exits 2 after 68 minutes (run r27,
[runs/r27_read_ahead.rst](runs/r27_read_ahead.rst); excerpt in
`runs/excerpts/signoff_r27.txt`). That miss stands in `signoff/pending`.
`signoff run ... --release` passed on the lane (28 checks, `record` among them) and
on revision 3 (31 checks) on that build. CI (`.ci/run`) passed on a clean
clone of that commit in 27 minutes. Runs are recorded in
[runs/](runs/index.rst).

| target | specification | lane (`hsr_lane`) | top, release 1.3.1 (`hsr_rev3`) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (27 checks) | PASS (30 checks, `frozen` against revision 1's placed DEF among them) |
| setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | slack >= 0 | +15.7 ps | +16.4 ps |
| hold at FF, 8 ps uncertainty | slack >= 0 | +11.5 ps | +3.1 ps, from `u_writer5.write_data[33]` into bank 5's macro, whose view is typical only |
| flat timing across the levels (own script) | slack >= 0 | | setup +15.7 ps at SS, hold +3.1 ps at FF |
| throughput at eight spans per row | <= 128 cycles a tile | four rows of 14 to 16 spans: 116 cycles alone; slowest of 5,496 shapes of 56 to 64 spans: 117 | 128.0 in the workload run's two parts and in the drift run with four heavy lanes from an idle block and with one |
| list depth (run r01) | 10 to 16 | 13 | |
| cells | lane about 26,000, top about 16,000 own (limits 52,000 and 32,000 synthesized) | 26,121 synthesized, 30,595 placed | 26,071 synthesized, 36,530 placed, 286 spare cells among them |
| die area, fixed at RTL freeze | lane <= 7,577 um2, top <= 118,395 um2 | 7,576.9 um2 (60.48 x 125.28 um) | 118,394 um2 (421.632 x 280.800 um, 1.5015 to 1), the pins of every release |
| lane utilization at start | 54% | 53.1% of the frozen core (53.7% at freeze) | |
| channels between lanes | at most 10 um | | 8.64 um, no cells |
| static IR drop, 3% per rail | lane 0.5%, top 2.5% | 0.091% | VDD 1.46%, VSS 2.10% |
| Vt mix after leakage recovery | SLVT <= 35%, RVT >= 30% | 0% / 92.7% (from 82.7%) | 0% / 96.1% (from 91.7%) |
| leakage at TT, before and after recovery | recorded | 8.75 to 6.21 uW | 7.63 to 6.15 uW of cells, 1,289 uW of memories |
| scan | 4 chains a lane, 4 on clk and 1 on aclk at the top | 4 chains flushed (1,548 and 1,549 stages) | 37 chains flushed (doc/integration.rst) |
| four-state reset check | no control output unknown after reset | | 559 checks on revision 3's RTL and on its netlist, none unknown |
| equivalence with the RTL (own proof) | proved | proved, synthesized and placed | routed netlist proved equal to revision 3's RTL, spares and scan held off |
| mutants | 85% of all, 70% of control | 27 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 99.4% and 99.2% | 99.7% and 99.0% |
| clock tree | port registers within 47 ps (clk) | 13.6 ps spread, port skew 3.2 ps | clk spread 57 ps, port skew 15 ps at SS, aclk 22 ps ahead of clk |
| slew, capacitance, fanout, clocks | Liberty's and the SDC's limits | pass | pass |
| DRC, LVS, routing, grid | clean | clean | clean |
| power at the workload, TT | recorded | 5.51 mW | 125.4 mW, lanes included |

Left open in release 1.3.1: the bound on hold buffers is missed by seven
cells, as above; every group of them pads ends that miss hold at FF without
it, but for one cell in `u_config` (`make hold-groups`), and run r22's count,
which set the bound, came from revision 2's layout with the earlier lane. Hold
at FF keeps +3.1 ps at sign-off, at a memory input whose figure is an
estimate. Across rows, a short row between two long passes still leaves the
sweep idle for most of the longer list's fill, since the read-ahead wins four
cycles at most (rows of 13, 1 and 13 spans, say); the slowest shape that the
sweep found takes 117 cycles, and shapes with other row lengths were not run.
The reference model's lane schedule, which the latency run checks, has no
read-ahead, so its figure would be up to four cycles late for a tile in which
a job of more than four spans waits behind a complete list; the latency run's
tiles hold none, and the specification gives the rule (Latency). The
look-ahead's bound of five cycles is stated in the specification and not
checked when the RTL is elaborated. Of the lane's mutants, the benches miss
three of 30 (a slice's candidate reset held off, bit 3 of the reader's next
block held at 1 in one branch of its search, a broadcast clock gate's reset
term inverted) and two of 20 control mutants (`idle` with the key stage's busy
held at 0, a broadcast clock gate held open); of the top's, four of 30 (clock
gates held open in a lane's key stage, a sorter entry and a slice, which costs
only power, and a result bit that is always 0 held at 0) and two of 20 control
mutants (the span input's gate held open in reset, and a lane's end-of-row
half latched at every pass stop, which holds the same value). The spare groups
stand by share of cells, not by function, a finding against the spare mix
(specification, Revision 3). Crosstalk and noise are analysed by no
check of the project or of the sign-off command, and memory paths, power and
drop rest on the macros' typical-only views, scaled per corner, and are
estimates. The lane's views come from the router's extraction; the top's from
OpenROAD's.

## Earlier releases

Releases 1.0 to 1.3 hold the lane without read-ahead, whose rate the run
record r27 gives. They were signed off last in run r26 on commit `b141298`,
and `make signoff` at commit `91e9225` builds and judges them: release 1.0
(`hsr`, revision 1), 1.1 (`hsr_rev2`, revision 2 as an ECO on 1.0), 1.2
(`hsr_respin`, revision 2 in a fresh layout with spare cells) and 1.3
(`hsr_rev3`, revision 3 as a metal-only change on 1.2). Their figures and what
they left open are in [runs/](runs/index.rst), runs r15 to r26.

The scripts of the ECO and of the metal-only change stay in the tree and run
at `91e9225`; the build and CI here do not run them: `flow/functional_eco.tcl`,
`flow/eco_cones.py` and `flow/frozen_except.tcl` (revision 2's ECO),
`flow/spare_eco.py`, `flow/spare_eco.tcl`, `flow/spare_eco_final.tcl`,
`flow/splice_def.py`, `flow/spef_connected.py`, `flow/name_spare_registers.py`,
`flow/register_paths.tcl`, `flow/hsr_rev3.tcl`, `eco/rev3_spares.v`,
`eco/rev3_spares.tsv`, `scripts/lib_arc_diff.py` and `scripts/mark_spares.py`
(revision 3's metal-only change). The sign-off configurations
`signoff/hsr_rev2.toml`, `signoff/hsr_rev2.frozen.toml` and
`signoff/hsr_respin.toml` name databases that only that commit builds;
`signoff/hsr.toml` still serves revision 1's bench, mutants and early
sign-off in CI. The RTL and bench patches of revisions 2 and 3 in `eco/`
remain part of the build, since revision 3's sources are made from them.

## Building

The project needs the installed tools described in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker), OpenROAD
and KLayout for pictures, the GDS and the views' extraction, Verilator, and
the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS signs a level off. The test command is `make test`.

| command | what it does |
|---|---|
| `make test` | every testbench run in the simulator on revisions 1 to 3, and the lane rate runs (the test command) |
| `make synth` | synthesis of the lane and of revision 1's top |
| `make place-hsr` | the lane and revision 1's top through placement and scan stitching (revision 3's floorplan takes its pins from that top) |
| `make floorplan-check-hsr_lane` | floorplan and scan targets on the lane's placed design |
| `make views-hsr_lane` | the lane to GDS with leakage recovery, and its hand-off views in `build/hsr_lane/views` |
| `make views-hsr_rev3` | revision 3's patched sources, synthesis and layout with the respin's stages and spare cells, to GDS and its hand-off views in `build/hsr_rev3/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode; see doc/integration.rst) |
| `make signoff` | both levels' views from a clean checkout, the sign-off command on the lane and on revision 3, which records their figures, then the own checks of both (`SIGNOFF_THREADS` sets the sign-off command's threads apart from the layout's `THREADS`) |
| `make own-checks-hsr_lane` | the lane's scan flush, Vt mix and leakage before and after recovery, utilization, clock tree and both proofs |
| `make own-checks-hsr_rev3` | equivalence of revision 3's routed netlist with its RTL, scan flush of the 37 chains, four-state reset check, flat timing, Vt mix and leakage before and after recovery, physical targets, cell kinds with the bounds on hold and spare cells, hold groups and spare power |
| `make test-lane-rate` | the lane alone on four row shapes, each at 128 cycles a tile or less (part of `make test`) |
| `make lane-rate-sweep` | the lane rate bench on 5,496 row shapes of 56 to 64 spans, slowest last (outside CI) |
| `make bench-rev3-broken` | revision 3's bench on three copies of its RTL with the new field's rule broken; each must fail |
| `make ci` | what `.ci/run` checks on every landing |
| `make pictures` | the layout pictures in `doc/images/` |

Build products go to `build/`, which is never committed. Every layout stage
is stamped by the content of its inputs, so a stage is redone only when one of
them changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (revision 1 of the top) |
| `eco/` | revisions 2 and 3 of the top: RTL and bench patches and their make rules, and the files of revision 3's metal-only change |
| `sim/` | simulation models of the two memory macros |
| `tb/` | reference model, self-checking testbenches and the lane rate bench |
| `designs/` | design descriptions for the sign-off command |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, per-level settings, and the make rules and stages of revision 3's layout |
| `tools/` | the tool include, synthesis script and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and records of decisive runs |
