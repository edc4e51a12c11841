run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_first_w8,2026-12-21,bc8a402,synth,-3,,,,,12433.3,44646,MERGE_WIDTH 8; WNS by the synthesis layout estimate; area includes 5698 um2 of macros; equivalent to the RTL
synth_first_w4,2026-12-21,bc8a402,synth,2,,,,,10728.7,33813,MERGE_WIDTH 4 (chosen); WNS by the synthesis layout estimate; area includes 5698 um2 of macros
synth_head_w4,2026-12-21,7a3a999,synth,11,,,,,10657.6,33279,MERGE_WIDTH 4 as the RTL default; merge unit trimmed for W = 4; WNS by the synthesis layout estimate; area includes 5698 um2 of macros
place_w4,2026-12-21,226c5c4,place,46.7,0,-10.3,3,,11899,,SS setup and FF hold with ideal clocks; overflow is the placement report's single-pass global route (M6 at buffer A's pin edge)
route_flush,2026-12-21,226c5c4,route,25.6,0,10.7,0,16,12124,,slack at global route; 16 router markers at the boundaries of flush-stacked macros (M4 access to rd_out[0] and clk)
route_gap,2026-12-21,9a5f17c,final,51.6,0,9.5,0,0,12123,37749,0.432 um between stacked macros; extracted slack (SS setup; FF hold); cells exclude fill and taps; 56% utilization
route_scan,2026-12-21,070a01e,final,15.7,0,9.7,0,0,12143,38119,output port buffers and scan-port hold against both clocks added after the tree; extracted slack of the flow
signoff_first,2026-12-21,070a01e,signoff,19.7,0,9.5,0,0,12036,38119,SIGNOFF FAIL: structure (9 constant read-data bits); crossings (shift-mode reset entry); goals (latency 3941 and chunk 4453 cycles); record; IR drop 1.15%; 77.1 mW
signoff_second,2026-12-21,30e49dd,signoff,19.7,0,9.5,0,0,12036,38119,SIGNOFF OPEN: only the goals set for merge width 8 are open (pending); recorded in runs/signoff.csv
signoff_rebuild,2026-12-21,5381fd6,signoff,19.7,0,9.5,0,0,12036,38119,make signoff from the flow's stage hashes: layout rebuilt from synthesis to GDS with identical figures; SIGNOFF OPEN (29 passed; goals open); views rebuilt and held equal; scan swap case fixed after
synth_w8,2026-12-21,7296085,synth,-14,,,,,12490.4,44460,MERGE_WIDTH 8 with the loop copy of each insertion stage's feedback register; WNS by the synthesis layout estimate (reset-gated ing_ready); area includes 5698 um2 of macros
place_w8,2026-12-21,7296085,place,41.1,0,-9.2,5,,14068,,first outline 227.232 x 114.75 um (53.8% start); SS setup and FF hold with ideal clocks; overflow of the placement report's global route (M6 at buffer A)
grt_w8,2026-12-21,7296085,grt,23.6,0,10.9,4,,14363,,M6 over by one track in four gcells at buffer A's pin edge; no detailed route
route_w8_first,2026-12-21,d316199,final,29.7,0,10.1,0,0,14359,,M6 reserve 15%; first outline; extracted slack of the flow; skew 15.5 ps
signoff_w8_first,2026-12-21,d316199,signoff,34.7,0,9.4,0,0,14359,,SIGNOFF FAIL only on the stale pending rows and the W = 4 record; first outline
route_w8,2026-12-21,d244a9e,final,21.0,0,9.1,0,0,14322,49966,outline from the placed area 228.96 x 115.56 um (53.0% start); chain end off synchronizers; cells exclude fill and taps
signoff_w8,2026-12-21,d244a9e,signoff,24.0,0,9.1,0,0,14203,49966,SIGNOFF FAIL on a trial bench check (reaching inside) and views not yet built; both passed in a rerun; figures recorded; area is sign-off cell area with macros; IR 1.13%/1.30%; 82.0 mW
eco_w8,2026-12-21,595e2dd,eco,20.5,0,12.8,0,0,14254,50594,"kit update: 0 banned, 628 added, 174 resized, 99.65% in place; sign-off failed only on the missing record; area is sign-off cell area with macros; IR 1.13%/1.30%; 82.1 mW"
eco_w8_record,2026-12-21,6f22ef4,signoff,20.5,0,12.8,0,0,14254,50594,ECO sign-off with --record on the working tree whose figures 6f22ef4 committed: SIGNOFF PASS (30 passed)
signoff_release,2026-12-21,6f22ef4,signoff,24.0,0,9.1,0,0,14203,49966,release 1.0 gate: make signoff SIGNOFF_FLAGS=--release on a clean clone; frozen SIGNOFF PASS (30) and ECO SIGNOFF PASS (31) with setup +20.5 ps and hold +12.8 ps at the new capacitance; every own check passed; 58 minutes
grade_1200_start,2026-12-21,53d17b6,start,-60.0,-59955,,,,,50594,released ECO database timed at 833 ps with the grade's constraints; 2351 failing endpoints; classes in grade_1200_start.rst
synth_1200,2026-12-21,41f0a6e,synth,-33,,,,,12506.8,45070,grade: SLVT logic cells (6.0%) at 833 ps; WNS by the synthesis layout estimate (reset synchronizer to ing_ready); internal +25.9; equivalent to the RTL
route_1200_first,2026-12-21,41f0a6e,final,8.4,0,3.2,0,0,14397,,grade with the released clock plan and late leaves moved: skew 43.8 ps at the tree stage; sign-off setup -0.45 ps on scan_in[8] (timing group only)
route_1200,2026-12-21,b9437b4,final,9.9,0,2.1,0,0,14420,52436,grade with macro clock gates buffered and budgets read after: skew 14.6 ps at the tree stage and 18.8 ps routed; flow's extracted slack
eco_1200,2026-12-21,b9437b4,eco,5.0,0,10.5,0,0,,53498,"grade's last-violation ECO: 1074 added (hold), 175 resized, 99.67% in place, 0 router markers; flow's extracted slack"
signoff_1200,2026-12-21,54a8569,signoff,3.2,0,10.1,0,0,14384,53498,SIGNOFF FAIL on power (workload at 909 ps) and rebuilt (no views yet); 26 passed; skew 18.8 ps; power and ir then passed at 833 ps (89.9 mW; IR 1.43%)
signoff_release_101,2026-12-22,b900613,signoff,24.0,0,9.1,0,0,14203,49966,"release 1.0.1 gate: make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=""frozen eco"" on a clean clone; frozen SIGNOFF PASS (29) and ECO SIGNOFF PASS (30; setup +20.5, hold +12.8); DEFs equal release 1.0's; views with self-contained SDC; 78 minutes"
route_1200_fab,2026-12-22,aff89ad,eco,18.7,0,13.3,0,0,14474,53714,"grade with the fabric tree delayed to the core tree's insertion: tree-stage setup +21.9 ps; ECO 1081 added, 259 resized, 99.51% in place; flow's extracted slack"
signoff_1200_fab,2026-12-22,aff89ad,signoff,30.5,0,13.2,0,0,14441,53714,"grade sign-off: 28 passed, rebuilt failed (views committed after it started); skew 19.2 ps; 89.9 mW; IR 1.43%; figures recorded"
signoff_release_11,2026-12-22,1e699a7,signoff,30.5,0,13.2,0,0,14441,53714,"release 1.1 gate: make signoff SIGNOFF_FLAGS=--release on a clean clone; frozen SIGNOFF PASS (29), ECO SIGNOFF PASS (30), grade SIGNOFF PASS (29, setup +30.5, hold +13.2, skew 19.2 ps); every own check passed; 79 minutes; figures of the grade"
synth_compact,2026-12-22,9dc8fdd,synth,,,,,,12490.4,44460,"compact derivative: the frozen block's synthesis settings at 909 ps; netlist byte for byte the frozen block's; no banned cell"
place_compact_first,2026-12-22,d5b4e04,place,-53.1,-2431.7,-8.5,0,,13975,,"compact, first floorplan (west and merge at one density, script version not committed): 2066 bitonic cells east of buffer A; bitonic run word class failing; pins unscaled"
place_compact_second,2026-12-22,d5b4e04,place,0.5,0,-10.7,0,,,,"compact, west column at 45% with a region for key and bitonic; every class met at placement; pins unscaled; routed: +32.4 setup, +4.9 hold (flow)"
place_compact,2026-12-22,d5b4e04,place,-46.7,-309.5,-10.4,0,,,,"compact, as second with pin fields scaled with the edges; 11 endpoints of one control register to the emitter stack, repaired at the tree"
route_compact,2026-12-22,9dc8fdd,eco,40.1,0,10.4,0,0,14370,51586,"compact routed and its last-violation ECO: 840 added, 271 resized, 99.47% in place; flow's extracted slack; loops +137.3, outputs +40.1 at SS"
signoff_compact_first,2026-12-22,9dc8fdd,signoff,51.8,0,10.3,0,0,,51586,"compact sign-off: 28 passed; rebuilt (no views yet) and record (no row yet) failed; skew 21.6 ps, port skew 6.3 ps; 82.6 mW; IR VDD 1.35%, VSS 1.20%; mutant 96 survived (set aside at the other levels); bumps file generated, committed later"
signoff_release_12_first,2026-12-22,5c4325e,signoff,51.8,0,10.3,0,0,14336.5,51586,"release 1.2 gate, first attempt: frozen, ECO and grade SIGNOFF PASS; compact failed only record (no row in signoff.csv); 41 minutes"
signoff_release_12,2026-12-22,db98a5e,signoff,51.8,0,10.3,0,0,14336.5,51586,"release 1.2 gate: make signoff SIGNOFF_FLAGS=--release on a clean clone; frozen (30), ECO (31), grade (30) and compact (30, setup +51.8, hold +10.3, skew 21.6 ps) SIGNOFF PASS; 34 own checks passed; four DEFs equal the released hashes; 40 minutes; figures of the derivative"
synth_revb,2026-12-22,b672e5e,synth,,,,,,,44967,"revision B: patched RTL with the block's synthesis settings; 48 more registers than the released netlist; the revision tie cells kept"
revb_eco_4,2026-12-22,b672e5e,eco,-24.4,,12.9,0,0,,51675,"revision B ECO before the leaf fix: counter carry into bit 29 missed by 24.4 ps after routing (new bits on a leaf 38 ps early), +7.4 ps after the repair round; flow timing at the kit's RC"
revb_eco,2026-12-22,d415abe,eco,5.5,0,12.9,0,0,8684.8,51675,"revision B ECO: 240 patch cells, 155 repair cells, 14 removed, 35 resized, 700 spares in 50 groups; 99.90% of start instances in place; chains 11 x 858, 4 x 859, 72; flow timing at the kit's RC (-28.4 ps before the repair round)"
signoff_revb_trial,2026-12-22,b672e5e,signoff,,,,,,,,"spare flop clocks: leaf and tied both passed sign-off's clocks and constrained checks; leaf kept"
signoff_revb_first,2026-12-22,d415abe,signoff,16.4,0,12.8,0,0,8684.8,51675,"revision B sign-off: 29 passed; record failed (no row yet), rebuilt N/A (views not committed yet); frozen, equiv and rtl passed"
signoff_revb,2026-12-22,2a3140a,signoff,16.4,0,12.8,0,0,8684.8,51675,"revision B sign-off with --record: SIGNOFF PASS (30 passed); skew 42.4 ps, port skew 9.5 ps; 82.3 mW; IR 1.13%/1.30%; mutants 30 of 30, 16 of 20"
signoff_release_13_first,2026-12-22,b801716,signoff,,,,,,,,"release 1.3 gate, first attempt: five sign-off runs at once ran out of memory; ECO and revision B runs killed (exit 137); revision B also found no patched bench in a clean clone; stopped"
signoff_release_13,2026-12-22,a7bfe1c,signoff,16.4,0,12.8,0,0,8684.8,51675,"release 1.3 gate: make signoff SIGNOFF_FLAGS=--release on a clean clone; frozen (30), ECO (31), grade (30), compact (30) and revision B (31) SIGNOFF PASS; 47 own checks passed; five DEFs equal the released hashes; 78 minutes; figures of revision B"
revc_eco_2,2026-12-22,2f1bc2a,eco,-166.9,,12.9,0,0,8684.8,51675,"revision C ECO, first gate list (the review's NAND2 of not reset and not clear on a reset tree leaf, INVx1 on 15 pins): upper count bits missed setup at SS; working copy before the commit; flow timing at the kit's RC"
revc_eco_3,2026-12-22,2f1bc2a,eco,5.5,0,12.9,0,0,8684.8,51675,"revision C ECO, NOR2 gates on the reset synchronizer's output: every new path met, the counter's enable at +18.9 ps through the shared enable; working copy before the commit; flow timing"
revc_eco,2026-12-22,2f1bc2a,eco,5.5,0,12.9,0,0,8684.8,51675,"revision C metal-only ECO: 8 spares used (7 of group merge_0, 1 of west_1), 25 pins moved, 22 nets rerouted, 0 cells changed, 0 router violations; new wires on M5 and below, masks M1-M6 and V1-V5; new paths +130 ps or more in flow timing; worst slack is revision B's bitonic path"
signoff_revc_first,2026-12-22,0f07df2,signoff,16.4,0,12.8,0,0,8684.8,51675,"revision C sign-off: 29 passed; rebuilt failed (views not yet written), record failed (no row yet); frozen (base_layers, V7-M9), equiv and rtl passed; mutants 30 of 30, 17 of 20; new paths +152.1 ps at SS and +89.4 ps hold at FF (make revc-new-paths)"
signoff_revc_record,2026-12-22,68779cb,signoff,16.4,0,12.8,0,0,8684.8,51675,"revision C sign-off with --record: 29 passed, 17 figures written; rebuilt failed because the run started before views/revc was committed"
signoff_release_14,2026-12-22,3046d34,signoff,16.4,0,12.8,0,0,8684.8,51675,"release 1.4 gate: make signoff SIGNOFF_FLAGS=--release on a clean clone; frozen (30), ECO (31), grade (30), compact (30), revision B (31) and revision C (31) SIGNOFF PASS; 54 own checks passed; five released DEFs equal, revision C's DEF equal to the working build; 67 minutes; figures of revision C"
revd_standin,2026-12-23,546628d,eco,28.6,0,13.5,0,0,8720.2,52251,"revision D flow on revision C's netlist as a stand-in: frozen floorplan on the updated kit, spares and fab_clk spare group, ECO stage; sign-off --only placement, structure, electrical, slack, power, clocks passed; logic 16.78 mW, setup +41.6 ps, hold +13.3 ps, skew 31.3 ps; a register in the channel between buffer B and box store 0/1 27.8 um from a spare group"
synth_revd,2026-12-23,f5e1d99,synth,,,,,,11834.5,39324,"revision D synthesis: 68 clock gates instantiated (59 new), 12,812 flip-flops behind a gate; 5,377 cells fewer than revision C; equivalent to the RTL with scan_en at 0"
revd_layout_first,2026-12-23,f485d43,eco,19.6,0,12.5,0,0,8202.8,,"revision D's first layout (arrays written from several gated blocks): overflow 0, skew 27.4 ps at SS, ECO added 1,121 cells; sign-off signoff_revd_first"
signoff_revd_first,2026-12-23,f485d43,signoff,27.1,0,12.0,0,0,8202.8,,"revision D sign-off: 27 passed; rtl in error (the RTL reader took the stack and fetch arrays for memories with write ports on several clocks), rebuilt (no views yet), record (no row); logic 9.94 mW"
revd_grt_overflow,2026-12-23,f5e1d99,grt,15.8,,,3,,,,"revision D after the array change: 3 M6 tracks of overflow at buffer A's pin edge (36.5, 37.6) um, 106%; grt-check stopped it; M6 reserve cut to 10% for revision D"
revd_layout,2026-12-23,25ac4c1,eco,17.7,0,12.2,0,0,8249.4,49327,"revision D layout with M6 at 10%: overflow 0, 0 router violations, skew 18.6 ps at SS, ECO added 1,180 hold buffers and resized 79; own checks passed (test enables, enables +93.3 ps, loops +21.2 ps, scan shift, spares, pins)"
signoff_revd_record,2026-12-23,cd4c544,signoff,25.2,0,11.6,0,0,8249.4,49327,"revision D sign-off with --record: SIGNOFF PASS, 29 passed; logic power 9.84 mW (goal at most 13.0), latency 3,101; skew 17.9 ps, port skew 6.6 ps; mutants 29 of 30, 18 of 20; 19 figures written"
signoff_release_15,2026-12-23,3f3957e,signoff,25.2,0,11.6,0,0,8249.4,49327,"release 1.5 gate: make signoff SIGNOFF_FLAGS=--release on a clean clone; frozen (30), ECO (31), grade (30), compact (30), revision B (31), revision C (31) and revision D (30) SIGNOFF PASS; 70 own checks passed; six released DEFs equal, revision D's DEF equal to the working build; 102 minutes; figures of revision D (logic 9.84 mW)"
ci_15,2026-12-23,a4a6c3c,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME: 40 passed, 0 failed, about 8 minutes, with the two revision D lanes"
synth_d512,2026-12-23,9f67222,synth,-35,,,,,10532.9,38496,"derivative bvhb_512: WNS by the synthesis layout estimate (reset synchronizer to ing_ready, as revision D); area includes 4410.8 um2 of macros (Liberty); 12457 registers, 65 clock gates; equivalent to the RTL"
d512_floorplan,2026-12-23,e7c80d3,floorplan,,,,,,,,"floorplan report of two candidates before placement: stacked (merge column 51.2%, 180 nets across the buffer column, M6 16%) chosen over split (72.3%, 384 and 419 nets, M6 70% and 77%); start 53.2%"
d512_layout_first,2026-12-23,9d25507,eco,35.4,0,12.8,0,0,7863.9,,"first derivative layout: buffer B moved 0.024 um so its pins meet the M4 tracks; overflow 0, 0 router violations; skew 19.9 ps at SS; a register 26.3 um from a spare group"
signoff_d512_first,2026-12-23,7184a98,signoff,46.3,0,12.0,0,0,7863.9,,"first derivative sign-off on the first layout: every check passed but record, which had no row; logic power 9.20 mW; mutants 28 of 30, 19 of 20"
d512_layout,2026-12-23,6d8abae,eco,23.5,0,13.2,0,0,7900.3,47216,"derivative layout with spare groups added to a 16 um reach and spare flip-flops on existing ungated leaves: overflow 0, 0 router violations, clock power 2.155 mW (2.236 first), register skew 38.6 ps at SS (19.9 first)"
signoff_d512_record,2026-12-23,e5a6673,signoff,31.1,0,12.0,0,0,7900.3,47216,"derivative sign-off with --record on the tree of 7184a98: SIGNOFF PASS, 29 passed; logic power 9.08 mW (at most 13.0), latency 1,545, chunk period 1,801; IR 1.20%; mutants 28 of 30, 19 of 20; 19 figures written"
signoff_release_16,2026-12-23,e5a6673,signoff,31.1,0,12.0,0,0,7900.3,47216,"release 1.6 gate: make signoff SIGNOFF_FLAGS=--release on clean clones, seven levels (7184a98, 90 minutes) and d512 (e5a6673, 39 minutes); all eight SIGNOFF PASS, 97 own checks passed; seven released DEFs equal, the derivative's equal to the working build; figures of bvhb_512"
ci_16,2026-12-23,6752a3f,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty environment and home: 48 passed, 0 failed, about 3 minutes, with the derivative lane; the run before it failed synthesis in every lane because the Makefile took the flow home from the environment"
ci_17,2026-12-23,d82ef06,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty environment and home, after the landing CI of 509eda2 failed in several lanes with No space left on device (5.1 GB free): 48 passed, 0 failed, about 5 minutes; 102.3 GB free at the start and 94.7 GB at the lowest, 7.1 GB in build/; the new disk check refused a run asking for 100000 GB"
d512_fence_trial1,2026-12-23,53245df,place,,,,,,,,"derivative placement with exclusive square fences for the stack's eight gated groups (flow/trial_bank_fences.tcl): groups within 9.7 um of their centres but the gates 7.3 to 7.7 um outside; placement wire +18%, global-route wire +14%, 306 nets across the buffer column against 201; rejected at placement (runs/d512_bank_fences.rst)"
d512_fence_trial2,2026-12-23,53245df,eco,22.1,0,12.5,0,0,,,"derivative with strip fences for the eight groups in the placer's order: spread 20.2 to 20.6 um; global-route wire +7.4%, core_clk skew 67.3 ps at SS at global route against 45.5; routed wire +6.8%, clock wire -1,040 um; rejected (runs/d512_bank_fences.rst)"
d512_fence_trial3,2026-12-23,53245df,grt,32.1,,32.9,1,,,,"derivative with strip fences for groups 0 and 1 only: those at 20.3 um, groups 2 to 7 wider (28.9 to 44.5 um); global-route overflow 1 on M4, core_clk skew 56.1 ps at SS; stopped before detailed route (runs/d512_bank_fences.rst)"
signoff_release_16b,2026-12-23,53245df,signoff,31.1,0,12.0,0,0,7900.3,47216,"release 1.6 gate in one call: make signoff SIGNOFF_FLAGS=--release on a clean clone of 53245df, 111 minutes; all eight levels SIGNOFF PASS, 98 own checks passed, the eight released DEFs equal to runs/released_defs.sha256; 77.0 GB free at the start of the checks, 59.4 GB at the lowest; figures of bvhb_512"
ci_18,2026-12-23,e9b9c07,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty environment and home after the release record and the fence trials: 48 passed, 0 failed, about 5 minutes; 102.3 GB free at the start and 94.7 GB at the lowest"
xcheck_fabric_first,2026-12-24,83559f7,rtl,,,,,,,,"four-state reset check with the fabric released first and the snapshot registers read while the core is held in reset: rtl/ reads CHUNKS 0000_xxxx, revisions B and C xxxx_xxxx, unmended revision D STATUS 0300_0109 after release with CHUNKS xxxxxxxx, all FAIL; mended revision D and bvhb_512 read 0 and PASS (runs/reset_mends.rst)"
reset_edges_unmended,2026-12-24,74b024e,rtl,,,,,,,,"+test=reset_edges on revision D and bvhb_512 without eco/revd_fix_rtl.patch: every part fails (X at power-up in four states, STATUS 0300_0103 and CHUNKS 2 after overlapping resets, clear_pending 1111 00 1 000 and a lost clear, the selector's assertion in shift mode at revision D); all twelve runs pass on the mended RTL in both simulators"
revd_mends_layout,2026-12-24,17e822c,eco,15.5,0,12.7,0,0,,,"revision D of the mended RTL, settings unchanged: 12,947 registers (+1, the hold register's load flag), no overflow, 0 router violations, spares within 14.6 um of every register"
d512_mends_layout1,2026-12-24,17e822c,eco,35.3,0,12.6,0,0,,,"bvhb_512 of the mended RTL with release 1.6's spare clocks on existing leaves: sign-off clocks FAIL, slew 64.2 ps at TT at spare_east_0_dff_1/CLK (at most 60), 12 pins over; 12 leaves carry 2 to 22 spares on wires up to 94.6 um; rejected"
d512_mends_layout2,2026-12-24,166f237,eco,32.0,0,10.5,0,0,7935.2,48175,"bvhb_512 with its spare flip-flops given to the tree builder as in revision D: clock slew 26.0 ps, core_clk skew 17.8 ps at SS (38.6 before); view check misses ing_valid setup at SS by 14.3 ps (d512_views in signoff/pending)"
signoff_revd_mends,2026-12-24,41a566f,signoff,21.9,0,11.1,0,0,8279.7,49444,"signoff/bvhb_revd.toml --record: SIGNOFF PASS, 29 passed; logic power 9.79 mW, power 75.73 mW, mutants 30/30 and 18/20, latency 3,101, IR VDD 1.12% VSS 1.28%"
signoff_d512_mends,2026-12-24,41a566f,signoff,43.4,0,10.5,0,0,7935.2,48175,"signoff/bvhb_512.toml --record: SIGNOFF PASS, 29 passed; logic power 9.26 mW, power 48.42 mW, mutants 29/30 and 19/20, latency 1,545, period 1,801, skew 18.9 ps, IR VDD 1.08% VSS 1.20%"
ci_19,2026-12-24,763482a,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty environment and home: 47 passed, 0 failed, 1 listed miss (frozen_reset_xcheck); 113.0 GB free at the start and 105.4 GB at the lowest"
gate_reset_mends,2026-12-24,763482a,signoff,43.4,0,10.5,0,0,7935.2,48175,"make signoff SIGNOFF_FLAGS=--release on a clean clone, 94 minutes: SIGNOFF PASS at all eight levels, 100 own checks passed, 6 listed misses (five reset checks, d512_views), seven DEFs equal to runs/released_defs.sha256; exit 2, no release cut; figures of bvhb_512"
ci_20,2026-12-24,fe223b1,ci,,,,,,,,"make ci through .ci/run on a clean clone of the landing with an empty environment and home: 47 passed, 0 failed, 1 listed miss (frozen_reset_xcheck); 113.0 GB free at the start and 105.4 GB at the lowest"
synth_checks_after_shift,2026-12-24,e795311,synth,,,,,,,39392,"revision D and bvhb_512 synthesized with the check flags: both netlists equal byte for byte to those of revd_mends_layout and d512_mends_layout2, so neither layout was redone (cells are revision D's, bvhb_512 has 38,711); make d512-eco ran again from placement and wrote the same DEF hash"
signoff_revd_checks,2026-12-24,f79b017,signoff,21.9,0,11.1,0,0,8279.7,49444,"signoff/bvhb_revd.toml --record on revd_mends_layout with the check flags and +part=shift_exit: SIGNOFF PASS, 29 passed; figures unchanged (logic 9.79 mW, mutants 30/30 and 18/20, lines and branches 100%, bench 5.0 s)"
signoff_d512_checks,2026-12-24,f79b017,signoff,43.4,0,10.5,0,0,7935.2,48175,"signoff/bvhb_512.toml --record on d512_mends_layout2 with the check flags and +part=shift_exit: SIGNOFF PASS, 29 passed; figures unchanged (logic 9.26 mW, mutants 29/30 and 19/20, lines and branches 100%, bench 3.3 s)"
gate_checks_after_shift,2026-12-24,d349cc6,signoff,43.4,0,10.5,0,0,7935.2,48175,"make signoff SIGNOFF_FLAGS=--release on a clean clone, 112 minutes: SIGNOFF PASS at all eight levels, 100 own checks passed, 6 listed misses (five reset checks, d512_views), every DEF equal to runs/released_defs.sha256; exit 2, no release cut; figures of bvhb_512"
ci_21,2026-12-24,d349cc6,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty environment and home: 47 passed, 0 failed, 1 listed miss (frozen_reset_xcheck); 110.2 GB free at the start and 102.6 GB at the lowest"
ci_22,2026-12-24,d31df2b,ci,,,,,,,,"make ci through .ci/run on a clean clone of the landing with an empty environment and home: 47 passed, 0 failed, 1 listed miss (frozen_reset_xcheck); 110.2 GB free at the start and 102.6 GB at the lowest"
