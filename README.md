# Amritsar-BVHB

Amritsar-BVHB is the bitonic-merge BVH builder of a ray-tracing accelerator. Its newest part, **the
derivative bvhb_512**, is built and gives SIGNOFF PASS: it takes chunks of up to 512 primitives with revision D's
function and ports on three SRAM macros, at a latency of 1,545 cycles against 3,101, and draws 48.4 mW
against 75.7 mW on the workload (doc/d512.rst, runs/reset_mends.rst).

The block takes a chunk of up to 1,024
primitive boxes on a 192-bit valid/ready port, forms a 31-bit Morton key for each, sorts the keys with an
eight-input bitonic network and seven merge passes through two banks of SRAM at eight records a cycle, and
sends every internal node of the binary radix tree, with its children and refitted box, out on a 96-bit port
at a fixed latency. It is a flat block on ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) with twelve SRAM
macros and about 50,000 cells, and the accelerator places eight copies. The block is handed over at eight levels: the frozen block, the same
block after the kit-update ECO, the speed grade bvhb_1200 (1.2 GHz, 833 ps at SS, in the same outline), the
compact derivative bvhb_compact, which keeps the function, ports, pin order and clocks in a die of 212.112 x
105.84 um, 15% smaller, revisions B, C and D, and bvhb_512 in an outline of its own. The grade and the compact
derivative are built from the same RTL on the updated kit and keep the released register map. Revision B is a
functional ECO on the kit-update database: CHUNKS counts 32 bits, STATUS[31:24] reads the revision number, and
700 spare cells wait for later metal-only changes (doc/eco_revb.rst). **Revision C, the metal-only
candidate**, is a change of revision B made with eight of those spares: the error clear also restarts CHUNKS,
and STATUS[31:24] reads 2 (doc/eco_revc.rst). **Revision D, the full-mask candidate**, is revision C's
function built anew from synthesis with 59 more clock gates, in the released outline with the released pins:
its logic takes 9.79 mW on the workload at TT against revision C's 16.34 mW, at the same latency, and
STATUS[31:24] reads 3 (doc/revd.rst).

**Release 1.6** is commit 53245df: one `make signoff SIGNOFF_FLAGS=--release` on a clean clone rebuilt all
eight levels, bvhb_512 included, and gave **SIGNOFF PASS** for each, with all 98 own checks passed
(runs/signoff_release_16.rst).

**Since release 1.6, revision D and bvhb_512 are mended** where a reset or shift mode meets the status
snapshot or the error clear, and their RTL's assertions are off from shift mode until the core reset has
acted (doc/interface.rst, section Revision D). Both were laid out anew and gave SIGNOFF PASS
(runs/reset_mends.rst). The mend of the assertions after shift mode changes neither netlist, and sign-off
passed again on the same layouts (runs/checks_after_shift.rst). **The frozen block, the
kit-update ECO, the grade, the compact derivative and revisions B and C keep these faults**: with the fabric
released before the core, their status reads return values left from before the core reset, from shift
mode or from power-up, their four-state reset check fails, and their RTL's assertions can stop a
simulation of shift mode or of the cycles between shift mode and the resets. Their reset check, and bvhb_512's timing view
check at one arc, are open in signoff/pending, so the design as a whole is not signed off. An eight-level
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of d349cc6 gave SIGNOFF PASS at every level, 100 own
checks passed and those 6 listed misses, with every DEF as in runs/released_defs.sha256
(runs/checks_after_shift.rst).

![Routed block, cells coloured by unit](doc/layout.png)

The routed frozen block, cells coloured by unit (`make unit-image` on the final DEF at commit d244a9e, reduced
to 1,000 pixels). From west to east: key (green) and bitonic network (yellow), buffer A, the merge unit
(cyan) with control and registers at its south edge, buffer B and box-store banks 0 and 1, the emitter
(magenta), box-store banks 2 and 3. Clock tree and repair cells are grey. The compact derivative has the same
columns (runs/compact_route.rst has its picture), and bvhb_512's stacked buffer column is shown in
runs/d512_layout.rst.

## Targets and results

Each level's figures come from the sign-off run named in the last row, unless a cell names another run.
SRAM views are typical only, so timing through the macros, power and IR drop are estimates, and you must not
rely on them beyond that (see doc/integration.rst).

| Target | Limit | Frozen | ECO (kit update) | Grade bvhb_1200 | Compact bvhb_compact | Revision B | Revision C | Revision D | Derivative bvhb_512 |
|---|---|---|---|---|---|---|---|---|---|
| Core clock setup at SS, 0.63 V, 100 C | 909 ps (833 ps for the grade), 27 ps uncertainty, 5% OCV | +24.0 ps | +20.5 ps (new capacitance) | +30.5 ps at 833 ps | +51.8 ps (new capacitance) | +16.4 ps (new capacitance) | +16.4 ps (new capacitance); new paths +152.1 ps or more (`make revc-new-paths`) | +21.9 ps (new capacitance) | +43.4 ps (new capacitance) |
| Hold at FF and SS | 8 ps uncertainty | +9.1 ps (FF), +32.1 ps (SS) | +12.8 ps (FF), +37.2 ps (SS) | +13.2 ps (FF), +35.8 ps (SS) | +10.3 ps (FF), +28.6 ps (SS) | +12.8 ps (FF), +37.2 ps (SS) | +12.8 ps (FF), +37.2 ps (SS); new paths +89.4 ps or more at FF | +11.1 ps (FF), +29.5 ps (SS) | +10.5 ps (FF), +30.4 ps (SS) |
| Fabric clock, scan shift | 2,000 ps, 10,000 ps | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes |
| Port budgets: ingest, node, AHB, scan | 410, 360, 900, 4,000 ps | met | met | met | met | met | met | met | met |
| Port register skew, worst corner | 5% of the period | 7.9 ps (FF) | 8.0 ps (FF) | 6.4 ps (against 41.7 ps) | 6.3 ps (against 45.5 ps) | 9.5 ps (TT) | 9.6 ps (TT) | 5.7 ps (SS) | 8.4 ps (FF) |
| core_clk skew, all registers | 5% of the period (45.5 ps) | 42.3 ps, the block's least margin against a bar | 42.3 ps | 19.2 ps (against 41.7 ps) | 21.6 ps | 42.4 ps, spare flops left out | 42.4 ps | 17.7 ps with the spare flops, 15.3 ps without (`make clock-check-revd`) | 18.9 ps with the spare flops, 17.8 ps without (`make clock-check-d512`) |
| Gated banks near their gates | revision D and bvhb_512: each bank's flip-flops near its gate | | | | | | | gates at their banks' centres; the stack's groups 3 to 7 spread 50.0 to 53.0 um | the stack's group gates within 0.8 to 3.4 um of their groups' centres; the stack's groups 3 to 7 spread 42.1 to 43.1 um, **open** (signoff/pending): three fence trials on release 1.6's layout reached 9.1 to 20.6 um but broke core_clk skew at SS or cost 7 to 14% more wire (runs/d512_bank_fences.rst) |
| Single-cycle loops after routing, SS | 20 ps for the kit update | loops +71.0 or more, stage outputs +26.6 or more | loops +66.5 or more, stage outputs +20.8 or more | loops +85.9 or more, stage outputs +20.2 or more, at 833 ps (grade_1200_route, aff89ad) | loops +137.3 or more, stage outputs +40.1 or more (`make loops-eco` on the derivative, compact_route, 9dc8fdd) | loops +66.5 or more, stage outputs +25.4 or more (`make loops-revb`) | loops +66.5 or more, stage outputs +25.4 or more (`make loops-revc`) | loops +75.1 or more, stage outputs +16.5 or more (`make loops-revd`); clock gate enables +221.3 ps or more (`make enables-revd`) | loops +76.6 or more, stage outputs +52.0 or more (`make loops-d512`); clock gate enables +132.8 ps or more (`make enables-d512`) |
| Latency, last primitive in to last node out | 3,200 cycles, the same for every chunk (bvhb_512: 1,600) | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0 | 3,101, spread 0, equal to revision C in every run | 1,545, spread 0 in a run and across runs |
| Chunk period, back to back | 3,700 cycles (bvhb_512: 1,850) | 3,613 | 3,613 | 3,613 | 3,613 | 3,613 | 3,613 | 3,613 | 1,801 |
| Outline | about 2:1; 24,500 to 28,000 um2 (compact: at most 22,500 um2, 204 to 216 by 100 to 110 um; bvhb_512: 20,000 to 24,500 um2, 1.8 to 2.2) | 228.96 x 115.56 um (1.98:1), 26,459 um2 (route_w8) | unchanged | unchanged | 212.112 x 105.84 um (2.00:1), 22,450 um2 | unchanged | unchanged | unchanged | 211.68 x 105.84 um (2.00:1), 22,404 um2 |
| Starting utilization | 53% (compact: its own, 62.6%) | 53.0% | unchanged | 53.0% | 62.6% (`make floorplan-check`) | unchanged | unchanged | 50.5% in the same outline, the gates replacing enable multiplexers (`make floorplan-check-revd`) | 53.2% (`make floorplan-check-d512`) |
| Pin order | release 1.0's along each edge | release 1.0's | unchanged | the same, `make pin-order` | the same, positions scaled with each edge to within 0.06 um, `make pin-order-scaled` | the same, `make pin-order-revb` | the same, `make pin-order-revc` | the same positions, `make pin-order-revd`; LEF pins equal revision C's | the same order, positions scaled with each edge to within 0.059 um, `make pin-order-d512` |
| Signal layers | M1 to M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7; new wires on M5 and below | nothing above M7 | nothing above M7 |
| SLVT share | at most 35% | 0% | 0% | 3.4% of 53,714 cells (grade_1200_route, aff89ad) | 5.0% of 51,586 cells | 0% of 50,975 cells, spares apart | 0% of 50,975 cells, spares apart | 0% of 48,738 cells, spares apart | 0% of 47,539 cells, spares apart |
| Static IR drop | 3% a rail | VDD 1.13%, VSS 1.30% | VDD 1.13%, VSS 1.30% | VDD 1.24%, VSS 1.43% | VDD 1.35%, VSS 1.20% | VDD 1.13%, VSS 1.30% | VDD 1.13%, VSS 1.30% | VDD 1.12%, VSS 1.28% | VDD 1.08%, VSS 1.20% |
| DRC, LVS, routing | no class beyond a stock block's | clean | clean | clean | clean | clean | clean | clean | clean |
| Scan | 15 chains on core_clk, 1 on fab_clk | 856 or 857 flops a core chain, 56 on fab_clk, shift simulation passes | the same chains | the same chains, shift simulation passes | the same chains, shift simulation passes | 858 or 859 flops a core chain, 72 on fab_clk, shift simulation passes | revision B's chains, shift simulation passes | 858 or 859 flops a core chain, 72 on fab_clk, shift simulation passes; every clock gate's test enable on scan_en (`make test-enables-revd`) | 825 or 826 flops a core chain, 72 on fab_clk, shift simulation passes; every clock gate's test enable on scan_en (`make test-enables-d512`) |
| Resets and shift mode | reads 0 before the first snapshot after a reset, a clear completes once, no assertion from shift mode until both resets (doc/interface.rst) | **faults kept**: the four-state reset check fails with the fabric released first (signoff/pending) | **faults kept** (RTL of the frozen block) | **faults kept**, reset check fails (signoff/pending) | **faults kept**, reset check fails (signoff/pending) | **faults kept**, reset check fails (signoff/pending) | **faults kept**, reset check fails (signoff/pending) | mended; `+test=reset_edges` and the reset check in both orders pass | mended; `+test=reset_edges` and the reset check in both orders pass |
| Banned cells of the kit update | none after the ECO | none | none | none from synthesis on | none from synthesis on | none | none | none from synthesis on | none from synthesis on |
| Frozen instances at frozen locations | at least 90% (revision B: 99% of the kit-update database's) | | 99.65% (49,804 of 49,978) | | | 99.90% (50,557 of 50,606) | all 126,006 instances of revision B, fill included, in place (sign-off's base_layers) | full mask, none held | built anew, none held |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 17 of 20 | the same | 100%, 100%; 30 of 30, 17 of 20 | 100%, 100%; 30 of 30, 17 of 20 | 100%, 100%; 30 of 30, 16 of 20 (96 counted here) | 100%, 100%; 30 of 30, 17 of 20 | 100%, 100%; 30 of 30, 18 of 20 (the two survivors fail `tests/unit/run_revd_mutants.sh`) | 100%, 100%; 29 of 30, 19 of 20 (the two survivors fail `tests/unit/run_d512_mutants.sh`) |
| Spare cells | counted apart from the design | | | | | 700 in 50 groups, a group within 20 um of every register | 8 used (7 of group merge 0, 1 of west 1), 692 left; masks M1 to M6 and V1 to V5 remade | 700 in 50 groups, a group within 14.6 um of every register, and 4 fab_clk flip-flops beside the AHB slave | 636 in 46 groups, a group within 15.3 um of every register, and 4 fab_clk flip-flops beside the AHB slave |
| Power (workload at TT) | revision D and bvhb_512: logic (total less macros) at most 13.0 mW | 82.0 mW | 82.1 mW | 89.9 mW at 833 ps | 82.6 mW | 82.3 mW | 82.3 mW | 75.7 mW, logic 9.79 mW against at most 13.0 (revision C: logic 16.34 mW) | 48.4 mW, logic 9.26 mW against at most 13.0 |
| Run and commit | | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_release_15 (3f3957e) | signoff_revd_checks (f79b017) on the layout of revd_mends_layout; own checks there | signoff_d512_checks (f79b017) on the layout of d512_mends_layout2; own checks there |

## Releases

| Release | Commit | Levels | Gate run |
|---|---|---|---|
| 1.6 | 53245df | frozen, ECO, grade bvhb_1200, compact bvhb_compact, revision B, revision C, revision D, derivative bvhb_512 | runs/signoff_release_16.rst, 111 minutes in one call (an earlier gate on e5a6673 ran as two calls) |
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
and revision D's and bvhb_512's those of their layouts with the reset mends, which replaced release
1.5's and 1.6's (`make released-def`, runs/released_defs.sha256). RTL freeze is commit 5108904 with `MERGE_WIDTH` = 8: 44,460
synthesized cells (runs/synth_w8.rst). Later changes to the frozen design go through an ECO, as the kit
update did.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model and unit tests, sign-off's function group (lock, design, bench, coverage, mutants), the
four-state reset check, and the frozen block's synthesis, placement, early sign-off, scan shift simulation and
equivalence proof, then further lanes for the grade, the compact derivative, revisions B, C and D and the
derivative bvhb_512, and ends with a line that counts passed and failed checks and listed misses (checks named
in `signoff/pending`, which must still fail). It refuses to start with
less than `CI_MIN_FREE_GB` (15) GB free beside build/, and its summary gives the lowest free space seen while
it ran: a run on a clean clone fills about 7 GB.

`make signoff` rebuilds every level from a clean checkout, ECOs and revisions included, to GDS and the
hand-off views, then runs the eight sign-off configurations (`signoff/bvhb.toml`, `signoff/bvhb_eco.toml`,
`signoff/bvhb_1200.toml`, `signoff/bvhb_compact.toml`, `signoff/bvhb_revb.toml`, `signoff/bvhb_revc.toml`,
`signoff/bvhb_revd.toml`, `signoff/bvhb_512.toml`) and each level's own checks, three sign-off runs at a time,
and ends with one line per level. `SIGNOFF_LEVELS` names a part of the levels (`frozen eco grade compact revb
revc revd d512`), and `SIGNOFF_FLAGS=--release` makes each run the release gate.

The layout stages, hand-off views, own checks and test scripts of each level are listed in doc/targets.rst,
with what each lane of `make ci` runs.

The LEF, Liberty and pin order of every level are committed in `views/frozen/`, `views/eco/`,
`views/g1200/`, `views/compact/`, `views/revb/`, `views/revc/`, `views/revd/` and `views/d512/`, and each
sign-off configuration holds them to the rebuilt ones. `build/` may be a link to a cache folder.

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
- doc/d512.rst: the derivative bvhb_512 and its figures beside revision D; runs/synth_d512.rst, d512_floorplan.rst, d512_layout.rst and signoff_d512.rst: how it was built and signed off
- doc/targets.rst: the make targets of each level
- doc/design_review.rst: the design review table
- runs/: the run table (runs.csv), sign-off figures (signoff.csv) and a record of each run that decided something
