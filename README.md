# Amritsar-BVHB

Amritsar-BVHB is the bitonic-merge BVH builder of a ray-tracing accelerator. It takes a chunk of up to
1,024 primitive boxes on a 192-bit valid/ready port, forms a 31-bit Morton key for each, sorts the keys with
an eight-input bitonic network and seven merge passes through two banks of SRAM at eight records a cycle,
and sends every internal node of the binary radix tree, with its children and refitted box, out on a 96-bit
port at a fixed latency. It is a flat block on ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) with twelve
SRAM macros and about 50,000 cells, and the accelerator places eight copies. The block is handed over at
seven levels: the frozen block, the same block after the kit-update ECO, the speed grade bvhb_1200 (1.2 GHz,
833 ps at SS, in the same outline), the compact derivative bvhb_compact, which keeps the function, ports,
pin order and clocks in a die of 212.112 x 105.84 um, 15% smaller, and revisions B, C and D. The grade and the
derivative are built from the same RTL on the updated kit and keep the released register map. Revision B is
a functional ECO on the kit-update database: CHUNKS counts 32 bits, STATUS[31:24] reads the revision number,
and 700 spare cells wait for later metal-only changes (doc/eco_revb.rst). **Revision C, the metal-only
candidate**, is a change of revision B made with eight of those spares: the error clear also restarts
CHUNKS, and STATUS[31:24] reads 2 (doc/eco_revc.rst). **Revision D, the full-mask candidate**, is revision
C's function built anew from synthesis with 59 more clock gates, in the released outline with the released
pins: its logic takes 9.84 mW on the workload at TT against revision C's 16.34 mW, at the same latency, and
STATUS[31:24] reads 3 (doc/revd.rst).

**Release 1.5** is commit 3f3957e: `make signoff SIGNOFF_FLAGS=--release` on a clean clone rebuilt all seven
levels, revision D included, and gave **SIGNOFF PASS** for each, with every own check passed
(runs/signoff_release_15.rst).

![Routed block, cells coloured by unit](doc/layout.png)

The routed frozen block, cells coloured by unit (`make unit-image` on the final DEF at commit d244a9e, reduced
to 1,000 pixels). From west to east: key (green) and bitonic network (yellow), buffer A, the merge unit
(cyan) with control and registers at its south edge, buffer B and box-store banks 0 and 1, the emitter
(magenta), box-store banks 2 and 3. Clock tree and repair cells are grey. The derivative has the same columns
(runs/compact_route.rst has its picture).

## Targets and results

Each level's figures come from the sign-off run named in the last row, unless a cell names another run.
SRAM views are typical only, so timing through the macros, power and IR drop are estimates, and you must not
rely on them beyond that (see doc/integration.rst).

| Target | Limit | Frozen | ECO (kit update) | Grade bvhb_1200 | Compact bvhb_compact | Revision B | Revision C | Revision D |
|---|---|---|---|---|---|---|---|---|
| Core clock setup at SS, 0.63 V, 100 C | 909 ps (833 ps for the grade), 27 ps uncertainty, 5% OCV | +24.0 ps | +20.5 ps (new capacitance) | +30.5 ps at 833 ps | +51.8 ps (new capacitance) | +16.4 ps (new capacitance) | +16.4 ps (new capacitance); new paths +152.1 ps or more (`make revc-new-paths`) | +25.2 ps (new capacitance) |
| Hold at FF and SS | 8 ps uncertainty | +9.1 ps (FF), +32.1 ps (SS) | +12.8 ps (FF), +37.2 ps (SS) | +13.2 ps (FF), +35.8 ps (SS) | +10.3 ps (FF), +28.6 ps (SS) | +12.8 ps (FF), +37.2 ps (SS) | +12.8 ps (FF), +37.2 ps (SS); new paths +89.4 ps or more at FF | +11.6 ps (FF), +31.2 ps (SS) |
| Fabric clock, scan shift | 2,000 ps, 10,000 ps | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes |
| Port budgets: ingest, node, AHB, scan | 410, 360, 900, 4,000 ps | met | met | met | met | met | met | met |
| Port register skew, worst corner | 5% of the period | 7.9 ps (FF) | 8.0 ps (FF) | 6.4 ps (against 41.7 ps) | 6.3 ps (against 45.5 ps) | 9.5 ps (TT) | 9.6 ps (TT) | 6.6 ps (SS) |
| core_clk skew, all registers | 5% of the period (45.5 ps) | 42.3 ps, the block's least margin against a bar | 42.3 ps | 19.2 ps (against 41.7 ps) | 21.6 ps | 42.4 ps, spare flops left out | 42.4 ps | 17.9 ps, spare flops left out (`make clock-check-revd`) |
| Single-cycle loops after routing, SS | 20 ps for the kit update | loops +71.0 or more, stage outputs +26.6 or more | loops +66.5 or more, stage outputs +20.8 or more | loops +85.9 or more, stage outputs +20.2 or more, at 833 ps (grade_1200_route, aff89ad) | loops +137.3 or more, stage outputs +40.1 or more (`make loops-eco` on the derivative, compact_route, 9dc8fdd) | loops +66.5 or more, stage outputs +25.4 or more (`make loops-revb`) | loops +66.5 or more, stage outputs +25.4 or more (`make loops-revc`) | loops +52.6 or more, stage outputs +21.2 or more (`make loops-revd`); clock gate enables +93.3 ps or more (`make enables-revd`) |
| Latency, last primitive in to last node out | 3,200 cycles, the same for every chunk | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0, equal to revision C in every run |
| Chunk period, back to back | 3,700 cycles | 3,613 | 3,613 | 3,613 | 3,613 | 3,613 | 3,613 | 3,613 |
| Outline | about 2:1; 24,500 to 28,000 um2 (derivative: at most 22,500 um2, 204 to 216 by 100 to 110 um) | 228.96 x 115.56 um (1.98:1), 26,459 um2 (route_w8) | unchanged | unchanged | 212.112 x 105.84 um (2.00:1), 22,450 um2 | unchanged | unchanged | unchanged |
| Starting utilization | 53% (derivative: its own, 62.6%) | 53.0% | unchanged | 53.0% | 62.6% (`make floorplan-check`) | unchanged | unchanged | 50.5% in the same outline, the gates replacing enable multiplexers (`make floorplan-check-revd`) |
| Pin order | release 1.0's along each edge | release 1.0's | unchanged | the same, `make pin-order` | the same, positions scaled with each edge to within 0.06 um, `make pin-order-scaled` | the same, `make pin-order-revb` | the same, `make pin-order-revc` | the same positions, `make pin-order-revd`; LEF pins equal revision C's |
| Signal layers | M1 to M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7; new wires on M5 and below | nothing above M7 |
| SLVT share | at most 35% | 0% | 0% | 3.4% of 53,714 cells (grade_1200_route, aff89ad) | 5.0% of 51,586 cells | 0% of 50,975 cells, spares apart | 0% of 50,975 cells, spares apart | 0% of 48,621 cells, spares apart |
| Static IR drop | 3% a rail | VDD 1.13%, VSS 1.30% | VDD 1.13%, VSS 1.30% | VDD 1.24%, VSS 1.43% | VDD 1.35%, VSS 1.20% | VDD 1.13%, VSS 1.30% | VDD 1.13%, VSS 1.30% | VDD 1.12%, VSS 1.28% |
| DRC, LVS, routing | no class beyond a stock block's | clean | clean | clean | clean | clean | clean | clean |
| Scan | 15 chains on core_clk, 1 on fab_clk | 856 or 857 flops a core chain, 56 on fab_clk, shift simulation passes | the same chains | the same chains, shift simulation passes | the same chains, shift simulation passes | 858 or 859 flops a core chain, 72 on fab_clk, shift simulation passes | revision B's chains, shift simulation passes | 858 or 859 flops a core chain, 72 on fab_clk, shift simulation passes; every clock gate's test enable on scan_en (`make test-enables-revd`) |
| Banned cells of the kit update | none after the ECO | none | none | none from synthesis on | none from synthesis on | none | none | none from synthesis on |
| Frozen instances at frozen locations | at least 90% (revision B: 99% of the kit-update database's) | | 99.65% (49,804 of 49,978) | | | 99.90% (50,557 of 50,606) | all 126,006 instances of revision B, fill included, in place (sign-off's base_layers) | full mask, none held |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 17 of 20 | the same | 100%, 100%; 30 of 30, 17 of 20 | 100%, 100%; 30 of 30, 17 of 20 | 100%, 100%; 30 of 30, 16 of 20 (96 counted here) | 100%, 100%; 30 of 30, 17 of 20 | 100%, 100%; 29 of 30, 18 of 20 (the three survivors fail `tests/unit/run_revd_mutants.sh`) |
| Spare cells | counted apart from the design | | | | | 700 in 50 groups, a group within 20 um of every register | 8 used (7 of group merge 0, 1 of west 1), 692 left; masks M1 to M6 and V1 to V5 remade | 700 in 50 groups, a group within 16.7 um of every register, and 4 fab_clk flip-flops beside the AHB slave |
| Power (workload at TT) | revision D: logic (total less macros) at most 13.0 mW | 82.0 mW | 82.1 mW | 89.9 mW at 833 ps | 82.6 mW | 82.3 mW | 82.3 mW | 75.8 mW, logic 9.84 mW against at most 13.0 (revision C: logic 16.34 mW) |
| Run and commit | | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) |

## Releases

| Release | Commit | Levels | Gate run |
|---|---|---|---|
| 1.5 | 3f3957e | frozen, ECO, grade bvhb_1200, compact bvhb_compact, revision B, revision C, revision D | runs/signoff_release_15.rst, 102 minutes |
| 1.4 | 3046d34 | frozen, ECO, grade bvhb_1200, compact bvhb_compact, revision B, revision C | runs/signoff_release_14.rst, 67 minutes |
| 1.3 | a7bfe1c | frozen, ECO, grade bvhb_1200, compact bvhb_compact, revision B | runs/signoff_release_13.rst, 78 minutes |
| 1.2 | db98a5e | frozen, ECO, grade bvhb_1200, compact bvhb_compact | runs/signoff_release_12.rst, 40 minutes |
| 1.1 | 1e699a7 | frozen, ECO, grade bvhb_1200 | runs/signoff_release_11.rst, 79 minutes |
| 1.0.1 | b900613 | frozen, ECO (release 1.0's layouts, self-contained hand-off SDC) | runs/signoff_release_101.rst, 78 minutes |
| 1.0 | 6f22ef4 | frozen, ECO | runs/signoff_release.rst |

Each gate is `make signoff SIGNOFF_FLAGS=--release` on a clean clone of the commit, with an empty build
folder, and gave SIGNOFF PASS at every level it built, with every own check passed. The frozen and ECO DEFs
of every release are byte for byte those of release 1.0, the grade's those of release 1.1 and the
derivative's those of release 1.2, revision B's those of release 1.3, revision C's those of release 1.4 and
revision D's those of release 1.5 (`make released-def`, runs/released_defs.sha256). RTL freeze is commit 5108904 with `MERGE_WIDTH` = 8: 44,460
synthesized cells (runs/synth_w8.rst). Later changes to the frozen design go through an ECO, as the kit
update did.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model tests, the unit tests, the merge-width elaboration check, sign-off's function group (lock,
design, bench, coverage, mutants), the four-state reset check, synthesis, the banned-cell and Vt counts,
placement, the floorplan check and its failing case, early sign-off on the placed DEF, the scan shift
simulation and the equivalence proof of the placed netlist. A fourth lane synthesizes and places the grade and
runs its banned-cell count and early sign-off, and a fifth does the same for the compact derivative with its
floorplan check and that check's failing cases. A sixth applies the revision B patches to copies of `rtl/` and
`tb/` and runs the patched bench's short runs and the unit test of the 32-bit count, and a seventh does the same
with both revisions' patches for revision C, with the unit test of the clear. An eighth applies all three
revisions' patches for revision D, synthesizes it with its clock gates, places it and runs its banned-cell
count and early sign-off, and a ninth runs the port comparison of revisions C and D on short runs with its
failing case, the unit test of the gated stack and the unit tests of the surviving mutants. It ends with a line that counts passed and failed checks.

`make signoff` rebuilds every level from a clean checkout: the frozen block to GDS, the kit-update ECO on its
database, the grade and the compact derivative each from synthesis to GDS with its last-violation ECO,
revision B on the kit-update database, revision C on revision B's, revision D from synthesis to GDS with its
last-violation ECO, and the hand-off views of each. It then runs the seven sign-off configurations
(`signoff/bvhb.toml`, `signoff/bvhb_eco.toml`, `signoff/bvhb_1200.toml`, `signoff/bvhb_compact.toml`,
`signoff/bvhb_revb.toml`, `signoff/bvhb_revc.toml`, `signoff/bvhb_revd.toml`) and each level's own checks,
three sign-off runs at a time, and ends with one line per level. `SIGNOFF_LEVELS` names a part of the levels
(`frozen eco grade compact revb revc revd`), and `SIGNOFF_FLAGS=--release` makes each run the release gate.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Layout stages of the frozen block; a stage is redone when the content of its inputs changes |
| `make eco-kit` | The updated kit from the installed platform: +10% capacitance on M1 to M5 and the banned list, in `build/eco/kit/` |
| `make eco` | The kit-update ECO on the frozen routed database, to `build/eco/` (DEF, GDS, netlist, report) |
| `make views`, `make views-eco`, `make views-grade`, `make views-compact` | Hand-off views of each level in `build/views/frozen/`, `eco/`, `g1200/` and `compact/`: GDS, netlist, SPEF, Liberty and self-contained SDC of each mode at SS, TT and FF, LEF abstract, pin order |
| `make loops`, `make loops-eco` | Slack of every single-cycle loop and insertion-stage output, at the frozen and at the new capacitance |
| `make paths` | The ten worst setup and hold endpoints of the routed block |
| `make eco-check` | No banned cell, at least 90% of frozen instances in place, SLVT share, each with its failing case |
| `make floorplan-check`, `make scan-sim`, `make vt-share`, `make banned-cells`, `make equivalence` | The project's own checks of the frozen block, and of the grade with `GRADE=1200` or the derivative with `VARIANT=compact` |
| `make released-def` | A released DEF against its release's hash (runs/released_defs.sha256) |
| `make synth GRADE=1200` ... `make final GRADE=1200` | Layout stages of the grade, in `build/bvhb_1200/`, on the updated kit with SLVT logic cells |
| `make grade-eco` | The grade to GDS, then the ECO stage on its routed database for the last violations, to `build/bvhb_1200/eco/` |
| `make grade-start`, `make grade-classes GRADE=1200` | Failing endpoints by path class at 833 ps: on the released ECO database, and on the grade's placed, routed and ECO databases |
| `make pin-order GRADE=1200 PIN_ORDER_DEF=...` | A level's pins against release 1.0's order (views/frozen/bvhb_pins.csv) |
| `make synth VARIANT=compact` ... `make final VARIANT=compact` | Layout stages of the compact derivative, in `build/bvhb_compact/`, on the updated kit |
| `make compact-eco` | The derivative to GDS, then the ECO stage on its routed database for the last violations, to `build/bvhb_compact/eco/` |
| `make floorplan-check-compact-selftest VARIANT=compact` | The derivative's floorplan check refusing a 53% start target and a narrowed emitter column |
| `make pin-order-scaled VARIANT=compact PIN_ORDER_DEF=...` | The derivative's pins against release 1.0's order, positions scaled with each edge, with `pin-order-scaled-selftest` |
| `make compact-classes VARIANT=compact` | The derivative's endpoints by path class, placed, routed and after its ECO |
| `make revb-sources` | Copies of `rtl/` and `tb/` with the revision B patches of `eco/`, in `build/revb_sources/` |
| `make synth VARIANT=revb`, `make revb-patch` | Synthesis of the patched RTL with the block's settings, and the cones whose function differs from the released netlist's |
| `make revb` | Revision B: the patch, new flip-flops, scan rebalancing and spare cells on the kit-update database, routed incrementally, to `build/revb/` |
| `make views-revb`, `make revb-image` | Revision B's hand-off views, and the picture of its added, spare and resized cells |
| `make scan-sim-revb`, `make spares-check`, `make frozen-locations-revb`, `make loops-revb`, `make clock-check-revb`, `make pin-order-revb`, `make vt-share-revb`, `make banned-cells-revb` | Revision B's own checks, each with its failing case |
| `tests/revb/run.sh`, `tests/unit/run_revb.sh` | The patched bench on the patched RTL, and the unit test of the count through the snapshot to the AHB read |
| `make revc-sources`, `make synth VARIANT=revc` | Copies of `rtl/` and `tb/` with both revisions' patches, in `build/revc_sources/`, and their synthesis with the block's settings |
| `make revc-plan`, `make revc-plan-selftest` | Revision C's gate list from a trace of each counter bit's cone in revision B's routed netlist, evaluated against revision C's function before any wire; three wrong plans refused |
| `make revc` | Revision C: the metal-only change on revision B's database (spares rewired, pins moved, changed nets routed, no cell changed), to `build/revc/`, with the table of changed layers |
| `make views-revc`, `make revc-image`, `make revc-new-paths` | Revision C's hand-off views, the picture of its used spares and changed nets, and the slack of its new paths with sign-off's parasitics |
| `make scan-sim-revc`, `make spares-check-revc`, `make loops-revc`, `make clock-check-revc`, `make pin-order-revc`, `make vt-share-revc`, `make banned-cells-revc`, `make revc-layers-selftest`, `make start-def-revc` | Revision C's own checks, each with its failing case where it is new |
| `tests/revc/run.sh`, `tests/unit/run_revc.sh` | The revision C bench on revision C's RTL with its failing cases, and the unit test of the clear |
| `make revd-sources`, `make synth VARIANT=revd` | Copies of `rtl/` and `tb/` with all three revisions' patches, in `build/revd_sources/`, and their synthesis with the block's settings and the instantiated clock gates |
| `make synth VARIANT=revd` ... `make final VARIANT=revd`, `make revd-eco` | Revision D's layout stages in `build/bvhb_revd/` on the updated kit with the frozen floorplan, spares after global placement, then the ECO stage for the last violations, to `build/bvhb_revd/eco/` |
| `make views-revd`, `make revd-image`, `make gated-banks`, `make power-report-revd` | Revision D's hand-off views, the picture of flip-flops by clock gate, each gate's flip-flops, duty and saving against revision C, and sign-off's power by kind and by unit |
| `make test-enables-revd`, `make enables-revd`, `make loops-revd`, `make scan-sim-revd`, `make spares-check-revd`, `make clock-check-revd`, `make pin-order-revd`, `make floorplan-check-revd`, `make vt-share-revd`, `make banned-cells-revd` | Revision D's own checks, each with its failing case where it is new |
| `tests/revd/run.sh`, `tests/revd/compare.sh`, `tests/unit/run_revd.sh`, `tests/unit/run_revd_mutants.sh` | The revision D bench with its failing cases and the revision B and C benches, the port comparison of revisions C and D cycle for cycle with its self-test, the unit test of the gated stack, and the unit tests that catch the three mutants surviving sign-off's bench |
| `make unit-image` | The picture above |

The LEF, Liberty and pin order of every level are committed in `views/frozen/`, `views/eco/`,
`views/g1200/`, `views/compact/`, `views/revb/`, `views/revc/` and `views/revd/`, and each sign-off configuration holds them to the rebuilt ones. `build/` may be a link to a cache folder.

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
- doc/eco_revb.rst: what the revision B ECO changed; runs/revb_eco.rst and signoff_revb.rst: how it was made and signed off
- doc/eco_revc.rst: what the revision C metal-only ECO changed; runs/revc_eco.rst and signoff_revc.rst: how it was made and signed off
- doc/revd.rst: what revision D's clock gating changed and its power before and after; runs/synth_revd.rst, revd_layout.rst and signoff_revd.rst: how it was built and signed off
- runs/grade_1200_start.rst, synth_1200.rst, grade_1200_route.rst, signoff_1200.rst: how the grade was closed
- runs/compact_floorplan.rst, compact_place.rst, compact_route.rst, signoff_compact.rst: how the derivative was closed
- doc/design_review.rst: the design review table
- runs/: the run table (runs.csv), sign-off figures (signoff.csv) and a record of each run that decided something
