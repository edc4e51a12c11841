# Amritsar-BVHB

Amritsar-BVHB is the bitonic-merge BVH builder of a ray-tracing accelerator. It takes a chunk of up to
1,024 primitive boxes on a 192-bit valid/ready port, forms a 31-bit Morton key for each, sorts the keys with
an eight-input bitonic network and seven merge passes through two banks of SRAM at eight records a cycle,
and sends every internal node of the binary radix tree, with its children and refitted box, out on a 96-bit
port at a fixed latency. It is a flat block on ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) with twelve
SRAM macros and about 50,000 cells, and the cluster top places eight copies. The block is handed over at three
levels: the frozen block, the same block after the kit-update ECO, and the speed grade bvhb_1200, which runs
the same function in the same outline at 1.2 GHz (833 ps at SS) on the updated kit.

![Routed block, cells coloured by unit](doc/layout.png)

The routed frozen block, cells coloured by unit (`make unit-image` on the final DEF at commit d244a9e, reduced
to 1,000 pixels). From west to east: key (green) and bitonic network (yellow), buffer A, the merge unit
(cyan) with control and registers at its south edge, buffer B and box-store banks 0 and 1, the emitter
(magenta), box-store banks 2 and 3. Clock tree and repair cells are grey.

**Release 1.1** is commit 1e699a7. It adds the 1,200 MHz speed grade bvhb_1200 in the outline and pin order of
release 1.0, built from the same RTL on the updated kit. `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of 1e699a7 rebuilt all three levels and gave **SIGNOFF PASS** for the frozen block, the ECO and the
grade (`signoff/bvhb_1200.toml`), with every own check of each level passed (runs/signoff_release_11.rst).
The frozen and ECO levels are those of release 1.0.1.

**Release 1.0.1** is commit b900613. It corrects the hand-off of release 1.0: the views' SDC files of each
mode stand alone, and the table gives sign-off's skew figures. The layouts of both levels and every layout
figure of the frozen and ECO columns below are those of release 1.0, commit 6f22ef4, and the DEFs are byte
for byte the same. `make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS="frozen eco"` on a clean clone of b900613 gave
**SIGNOFF PASS** for the frozen block and for the ECO, with every own check passed
(runs/signoff_release_101.rst).

**Release 1.0** is commit 6f22ef4. `make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit, with
an empty build folder, rebuilt both levels and ran both sign-off configurations as the release gate
(runs/signoff_release.rst): **SIGNOFF PASS** for the frozen block (`signoff/bvhb.toml`) and **SIGNOFF PASS**
for the kit-update ECO (`signoff/bvhb_eco.toml`), and every own check of each level passed. Both levels are
signed off against the specification's targets. The SRAM macros have typical-only views, so paths through
them, power and IR drop are estimates that the sign-off marks as such; you must not rely on them as silicon
figures.

**RTL freeze** is declared at commit 5108904 with `MERGE_WIDTH` = 8: 44,460 synthesized cells
(runs/synth_w8.rst), 49,966 placed and routed cells besides macros, taps and fill, and an outline of
228.96 x 115.56 um (26,459 um2) at 53.0% starting utilization. The width-4 freeze at 226c5c4 is withdrawn.
Later changes to the frozen design go through an ECO, as the kit update did.

## Targets and results

Each figure names its run. SRAM views are typical only, so timing through the macros, power and IR drop
are estimates, and you must not rely on them beyond that (see doc/integration.rst).

| Target | Limit | Frozen | ECO (kit update) | Run | Grade bvhb_1200 | Run |
|---|---|---|---|---|---|---|
| Core clock setup at SS, 0.63 V, 100 C | 909 ps, 27 ps uncertainty, 5% OCV | +24.0 ps | +20.5 ps (new capacitance) | signoff_release (6f22ef4) | +30.5 ps at 833 ps | signoff_release_11 (1e699a7) |
| Hold at FF and SS | 8 ps uncertainty | +9.1 ps (FF), +32.1 ps (SS) | +12.8 ps (FF), +37.2 ps (SS) | signoff_release (6f22ef4) | +13.2 ps (FF), +35.8 ps (SS) | signoff_release_11 (1e699a7) |
| Fabric clock, scan shift | 2,000 ps, 10,000 ps | met in both modes | met in both modes | signoff_release (6f22ef4) | met in both modes | signoff_release_11 (1e699a7) |
| Port budgets: ingest, node, AHB, scan | 410, 360, 900, 4,000 ps | met | met | signoff_release (6f22ef4) | met | signoff_release_11 (1e699a7) |
| Port register skew, worst corner | 5% of the period | 7.9 ps (FF) | 8.0 ps (FF) | signoff_release (6f22ef4) | 6.4 ps (against 41.7 ps) | signoff_release_11 (1e699a7) |
| core_clk skew, all registers | 5% of the period (45.5 ps) | 42.3 ps, the block's least margin against a bar | 42.3 ps | signoff_release (6f22ef4) | 19.2 ps (against 41.7 ps) | signoff_release_11 (1e699a7) |
| Single-cycle loops after routing, SS | 20 ps for the kit update | loops +71.0 or more, stage outputs +26.6 or more | loops +66.5 or more, stage outputs +20.8 or more | `make loops`, `make loops-eco` in signoff_release (6f22ef4) | loops +85.9 or more, stage outputs +20.2 or more, at 833 ps | `make loops-eco` on the grade, grade_1200_route (aff89ad) |
| Latency, last primitive in to last node out | 3,200 cycles, the same for every chunk | 3,101, spread 0 | 3,101, spread 0 | signoff_release (6f22ef4) | 3,101, spread 0 | signoff_release_11 (1e699a7) |
| Chunk period, back to back | 3,700 cycles | 3,613 | 3,613 | signoff_release (6f22ef4) | 3,613 | signoff_release_11 (1e699a7) |
| Outline, starting utilization | about 2:1, 53%; die 24,500 to 28,000 um2 | 228.96 x 115.56 um (1.98:1), 53.0%, 26,459 um2 | unchanged | runs/route_w8.rst, signoff_release (6f22ef4) | 228.96 x 115.56 um, the same pins in the same order | signoff_release_11 (1e699a7), `make pin-order` |
| Signal layers | M1 to M7 | nothing above M7 | nothing above M7 | signoff_release (6f22ef4) | nothing above M7 | signoff_release_11 (1e699a7) |
| SLVT share | at most 35% | 0% | 0% | `make vt-share`, `make eco-check` in signoff_release (6f22ef4) | 3.4% of 53,714 cells | `make vt-share`, grade_1200_route (aff89ad) |
| Static IR drop | 3% a rail | VDD 1.13%, VSS 1.30% | VDD 1.13%, VSS 1.30% | signoff_release (6f22ef4) (estimates) | VDD 1.24%, VSS 1.43% (estimates) | signoff_release_11 (1e699a7) |
| DRC, LVS, routing | no class beyond a stock block's | clean | clean | signoff_release (6f22ef4) | clean | signoff_release_11 (1e699a7) |
| Scan | 15 chains on core_clk, 1 on fab_clk | 856 or 857 flops a core chain, 56 on fab_clk, shift simulation passes | the same chains | `make scan-sim` in signoff_release (6f22ef4) | the same chains, shift simulation passes | `make scan-sim` on the grade (aff89ad) |
| Banned cells of the kit update | none after the ECO | none | none | `make banned-cells`, `make eco-check` in signoff_release (6f22ef4) | none from synthesis on | `make banned-cells`, grade_1200_route (aff89ad) |
| Frozen instances at frozen locations | at least 90% | | 99.65% (49,804 of 49,978) | `make eco-check` in signoff_release (6f22ef4) |  |  |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 16 of 20 | the same | signoff_release (6f22ef4) | 100%, 100%; 30 of 30, 17 of 20 | signoff_release_11 (1e699a7) |
| Power (workload at TT) | | 82.0 mW | 82.1 mW | signoff_release (6f22ef4) (estimates) | 89.9 mW at 833 ps (estimate) | signoff_release_11 (1e699a7) |

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model tests, the unit tests, the merge-width elaboration check, sign-off's function group (lock,
design, bench, coverage, mutants), the four-state reset check, synthesis, the banned-cell and Vt counts,
placement, the floorplan check and its failing case, early sign-off on the placed DEF, the scan shift
simulation and the equivalence proof of the placed netlist. A fourth lane synthesizes and places the grade and
runs its banned-cell count and early sign-off. It ends with a line that counts passed and failed checks.

`make signoff` rebuilds every level from a clean checkout: the frozen block to GDS, the kit-update ECO on its
database, the grade from synthesis to GDS with its last-violation ECO, and the hand-off views of each. It then
runs the three sign-off configurations (`signoff/bvhb.toml`, `signoff/bvhb_eco.toml`,
`signoff/bvhb_1200.toml`) and each level's own checks, and ends with one line per level.
`SIGNOFF_LEVELS="frozen eco"` leaves the grade out, and `SIGNOFF_FLAGS=--release` makes each run the release
gate.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Layout stages of the frozen block; a stage is redone when the content of its inputs changes |
| `make eco-kit` | The updated kit from the installed platform: +10% capacitance on M1 to M5 and the banned list, in `build/eco/kit/` |
| `make eco` | The kit-update ECO on the frozen routed database, to `build/eco/` (DEF, GDS, netlist, report) |
| `make views`, `make views-eco`, `make views-grade` | Hand-off views of each level in `build/views/frozen/`, `build/views/eco/` and `build/views/g1200/`: GDS, netlist, SPEF and Liberty at SS, TT and FF, self-contained SDC by mode, LEF abstract, pin order |
| `make loops`, `make loops-eco` | Slack of every single-cycle loop and insertion-stage output, at the frozen and at the new capacitance |
| `make paths` | The ten worst setup and hold endpoints of the routed block |
| `make eco-check` | No banned cell, at least 90% of frozen instances in place, SLVT share, each with its failing case |
| `make floorplan-check`, `make scan-sim`, `make vt-share`, `make banned-cells`, `make equivalence` | The project's own checks of the frozen block, and of the grade with `GRADE=1200` |
| `make released-def` | The frozen or ECO DEF against release 1.0's hash (runs/release_1.0_defs.sha256) |
| `make synth GRADE=1200` ... `make final GRADE=1200` | Layout stages of the grade, in `build/bvhb_1200/`, on the updated kit with SLVT logic cells |
| `make grade-eco` | The grade to GDS, then the ECO stage on its routed database for the last violations, to `build/bvhb_1200/eco/` |
| `make grade-start`, `make grade-classes GRADE=1200` | Failing endpoints by path class at 833 ps: on the released ECO database, and on the grade's placed, routed and ECO databases |
| `make pin-order GRADE=1200 PIN_ORDER_DEF=...` | A level's pins against release 1.0's order (views/frozen/bvhb_pins.csv) |
| `make unit-image` | The picture above |

The LEF, Liberty and pin order of every level are committed in `views/frozen/`, `views/eco/` and
`views/g1200/`, and each sign-off configuration holds them to the rebuilt ones. `build/` may be a link to a cache folder.

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD for pictures and view checks,
Verilator, Python 3 with pytest, ImageMagick for reducing the picture, and the team's synthesis,
place-and-route, simulation and equivalence tools, which tools/README.rst names with their versions and the
step that each runs.

## Documents

- doc/specification.rst: the plan and specification, with floorplan, clocking and the latency derivation
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/integration.rst: the hand-off views and what the cluster top provides and assumes
- doc/eco.rst: what the kit-update ECO changed
- runs/grade_1200_start.rst, synth_1200.rst, grade_1200_route.rst, signoff_1200.rst: how the grade was closed
- doc/design_review.rst: the design review table
- runs/: the run table (runs.csv), sign-off figures (signoff.csv) and a record of each run that decided something
