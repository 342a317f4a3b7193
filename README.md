# Virden-HSR

Virden-HSR is the hidden-surface removal unit of a tile-based mobile GPU. It
takes spans of opaque geometry from the rasterizer, bins them by row into
eight span banks, and resolves the nearest (depth, tag) pair at every sample
of a 32 x 32 tile in eight identical resolve lanes. The resolved tags of a
tile leave for shading dispatch as 128 beats of eight samples. The block is
hardened in ASAP7 at 943 ps as two levels: the lane `hsr_lane`, placed eight
times, and the top `hsr` with ten SRAMs.

![The routed top, run r08, without its supply straps](doc/images/hsr.png)

## Targets and results

Figures come from the tree at commit `6ca69a7`: the top's layout of run r08
and the lane's layout, both judged by full sign-off runs
(`runs/r08_top_signoff.rst`; excerpts in `runs/excerpts/signoff_r08.txt`).
Runs are recorded in [runs/](runs/index.rst). **The design is not signed
off.** The lane gives SIGNOFF PASS. The top gives SIGNOFF OPEN: it passes 27
checks, and the two that are open are its VSS drop, 2.27% against its 2%
share, and its mutants check, which catches 24 of 30. RTL freeze is declared in the specification (RTL freeze), with the lane
at 60.48 x 125.28 um and the die at 421.632 x 280.800 um.

| target | specification | lane (`hsr_lane`): SIGNOFF PASS | top (`hsr`): open | run |
|---|---|---|---|---|
| setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | slack >= 0 | +49.9 ps | +26.5 ps | r08 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +12.9 ps | +11.5 ps | r08 |
| flat timing across the levels (own script) | slack >= 0 | | setup +31.8 ps at SS, hold +10.5 ps at FF | r08 |
| throughput at eight spans per row | <= 128 cycles a tile | | 128.0; 128.0 at two spans per cycle and with one or four heavy lanes | r08 |
| list depth | 10 to 16 | 13 | | r01 |
| cells | lane about 26,000, top about 16,000 (limits 52,000 and 32,000) | 26,775 synthesized, 30,848 placed | 25,993 synthesized, 68,923 placed with buffers | r08 |
| lane utilization at start | 54% | 53.7% of a 60.48 x 125.28 um lane | | r08 |
| top outline | 1.5 to 1 | | 421.632 x 280.800 um (1.5015) | r08 |
| channels between lanes | at most 10 um | | 8.64 um, no cells | r08 |
| static IR drop | 1% lane, 2% top (3% per rail) | 0.12% | VDD 1.52%, **VSS 2.27%** | r08 |
| SLVT share / RVT share | <= 35% / >= 30% | 0% / 81.1% | 0% / 85.6% (own cells) | r08 |
| leakage at TT | recorded | 9.2 uW | 21.1 uW own cells, 1,289 uW memories | r08 |
| scan | 4 chains a lane, 4 on clk and 1 on aclk at the top | 4 chains flushed | 37 chains flushed | r08 |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | **24 of 30**, 17 of 20 | r08 |
| coverage | 90% of lines and branches | 99.4% and 99.2% | 99.7% and 99.0% | r08 |
| clock tree (sign-off) | built, registers on port paths within 30 ps | 202 ps latency, 30 ps skew | 41 ps skew, 23 ps port skew | r08 |
| slew, capacitance, clocks | Liberty's and the SDC's limits | pass | pass | r08 |
| DRC, LVS, routing | clean | clean | clean | r08 |

Open items stand in [signoff/pending](signoff/pending) and in the table
above in bold. The top's VSS drop misses its share at a hold buffer before
a bank's pins: every rail-to-M7 via stack has a single V5 cut, and the V6
cut pitch that the DRC deck needs thinned the stack's lower cuts. Five of the
top's six surviving mutants are of the kinds that the check's own proof
would set aside (clock-gate enables held on, a result bit that is always 0,
reads while idle), but that proof does not finish on the whole top; the sixth
changes only latency, which no bench run bounds yet. Memory paths, power
and drop rest on the macros' typical-only views and are estimates.

The flow now recovers leakage after routing, and the table's Vt and leakage
rows are still run r08's, from before it. On run r11
([runs/r11_leakage_recovery.rst](runs/r11_leakage_recovery.rst)) recovery
took the lane from 18.9% to 7.8% LVT and 9.22 to 6.41 uW of leakage at TT,
and the top from 15.4% to 4.3% LVT and 20.2 to 12.3 uW, with 10 ps of setup
kept at SS. Sign-off timing passed on the recovered lane (+15.3 ps setup,
+14.3 ps hold). No full sign-off has been run on the recovered layouts.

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
| `make views` | both levels from a clean checkout through routing, the top's ECO stage and leakage recovery to their hand-off views in `build/LEVEL/views/` (see doc/integration.rst) |
| `make signoff` | `make views`, then the sign-off command at both levels, which records its figures, and the project's own checks |
| `make recovery-figures` | Vt mix and leakage at TT of each level before and after leakage recovery |
| `make ci` | what `.ci/run` checks on every landing |
| `make pictures` | the layout pictures in `doc/images/` |
| `make own-checks` | the project's own checks: scan flush, four-state reset check, flat timing, Vt mix, leakage, physical targets |

Build products go to `build/`, which is never committed. Every step is
stamped by the content of its inputs, so with `build/` restored as it was
beside a fresh checkout, make redoes only the steps whose inputs changed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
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
