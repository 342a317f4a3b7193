# Virden-HSR

Virden-HSR is the hidden-surface removal unit of a tile-based mobile GPU. It
takes spans of opaque geometry from the rasterizer, bins them by row into
eight span banks, and resolves the nearest (depth, tag) pair at every sample
of a 32 x 32 tile in eight identical resolve lanes. The resolved tags of a
tile leave for shading dispatch as 128 beats of eight samples. The block is
hardened in ASAP7 at 943 ps as two levels: the lane `hsr_lane`, placed eight
times, and the top `hsr` with ten SRAMs.

![The routed top, run r05](doc/images/hsr.png)

## Targets and results

Figures come from the tree at commit `c52bec5` (the top's layout, run r05) and
from the lane's full sign-off on that tree (its layout is run r04's L6).
Runs are recorded in [runs/](runs/index.rst). **The design is not signed off.**
The lane gives SIGNOFF PASS. The top's layout misses setup and has not had a
full sign-off run since the change that made it route.

| target | specification | lane (`hsr_lane`): SIGNOFF PASS | top (`hsr`): open | run |
|---|---|---|---|---|
| setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | slack >= 0 | +49.9 ps (sign-off) | **-73.4 ps** over 140 endpoints, **-87.1 ps** at 7 outputs (sign-off timing run; the flow's report said -108.3) | r05 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +12.9 ps (sign-off) | +12.2 ps (flow report); sign-off hold passes | r05 |
| throughput at eight spans per row | <= 128 cycles a tile | | 128.0; 128.0 at two spans per cycle | r03 |
| list depth | 10 to 16 | 13 (26,500 cells at synthesis) | | r01 |
| cells | lane about 26,000, top about 16,000 | 26,775 synthesized, 30,848 placed | 25,570 synthesized, 65,819 placed with buffers | r05 |
| lane utilization at start | 54% | 53.7% of a 60.48 x 125.28 um lane | | r04 |
| top outline | 1.5 to 1 | | 421.632 x 280.800 um (1.5015) | r05 |
| channels between lanes | at most 10 um | | 8.64 um | r05 |
| static IR drop | 1% lane, 2% top | 0.12% (sign-off) | 1.96% VDD, **2.24% VSS** on the previous top layout (T7); not run on r05 | r04 |
| SLVT share / RVT share | <= 35% / >= 30% | 0% / 81.1% | 0% / 75.9% (own cells) | r05 |
| leakage at TT | recorded | 9.2 uW | 29.3 uW own cells, 1,289 uW memories | r05 |
| scan | 4 chains a lane, 4 on clk and 1 on aclk at the top | 4 chains flushed | 37 chains flushed (placed netlists) | own check |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 (sign-off) | **24 of 30**, 17 of 20 | own runs |
| coverage | 90% of lines and branches | 99.4% and 99.2% (sign-off) | | r05 |
| clock tree | built, balanced | 202 ps latency, 30 ps skew (sign-off) | | r05 |
| slew, capacitance, clocks | Liberty's and the SDC's limits | pass (sign-off) | **7 pins over the slew limit**; clocks pass | r05 |
| DRC, LVS, routing | clean | clean (sign-off) | router clean; DRC and LVS not judged on r05 | r05 |

Open items stand in [signoff/pending](signoff/pending) and in the table
above in bold: the top's setup on the paths that cross its die (the west
lanes' scan outputs, a bank writer's span select and the far lanes' result
words), the top's VSS drop at the banks, the top's mutants, and a full
sign-off of the top. Leakage recovery was not needed, since both levels
already have over 75% RVT and no SLVT, so a before-and-after pair of
leakage figures does not exist. RTL freeze has not been declared.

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
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make ci` | what `.ci/run` checks on every landing |
| `make pictures` | the layout pictures in `doc/images/` |
| `make scan-flush-hsr vt-mix leakage flat-timing physical-targets` | the project's own checks |

Build products go to `build/`, which is never committed.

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
