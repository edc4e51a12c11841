# Amritsar-BVHB

Amritsar-BVHB is the bitonic-merge BVH builder of a ray-tracing accelerator. It takes a chunk of up to
1,024 primitive boxes on a 192-bit valid/ready port, forms a 31-bit Morton key for each, sorts the keys with
an eight-input bitonic network and seven merge passes through two banks of SRAM, and sends every internal node
of the binary radix tree, with its children and refitted box, out on a 96-bit port at a fixed latency. It is a
flat block on ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) with twelve SRAM macros, and the cluster top
places eight copies.

![Routed layout](doc/layout.png)

The design is **not signed off**. The last whole sign-off run (`make signoff` at commit 5381fd6,
runs/signoff_rebuild.rst) gave SIGNOFF OPEN with 29 checks passed: every check passed except the two locked
goals on latency and chunk period, which were set for a merge width of 8 and stand in signoff/pending with
their figures. The kit-update ECO has not been started.

**RTL freeze** is declared at commit 226c5c4 with `MERGE_WIDTH` = 4: 33,367 synthesized cells
(33,336 of logic), 38,119 placed and routed cells. Later RTL changes go through an ECO.

## Targets and results

Figures are from the whole sign-off run `signoff_first` (commit 070a01e, runs/signoff_first.rst), which the
rebuild at commit 5381fd6 repeated to the last digit, unless the run column says otherwise. SRAM views are typical only, so timing through the macros, power and drop are
estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock setup at SS, 0.63 V, 100 C | 909 ps, 27 ps uncertainty, 5% OCV | +19.7 ps | signoff_first |
| Hold at FF and SS | 8 ps uncertainty | +9.5 ps (FF), +31.6 ps (SS) | signoff_first |
| Fabric clock, scan shift | 2,000 ps, 10,000 ps | met in both modes, shift setup +592.6 ps | signoff_first |
| Port budgets: ingest, node, AHB, scan | 410, 360, 900, 4,000 ps | met (sdc, slack, clocks checks pass) | signoff_first |
| Clock skew, port register skew | 5% or 30 ps at ports | 25.2 ps, 16.4 ps | signoff_first |
| Single-cycle loops after routing (SS) | positive margin for the ECO | selector +159.4, stages +96.9 / +124.9 / +110.8, emitter decision +320.5 ps | `make loops`, commit 78bcfc4 |
| Latency, last primitive in to last node out | 3,200 locked (W = 8); 4,096 at W = 4 | 3,941 cycles, spread 0 | bench `+test=workload`, signoff_first |
| Chunk period, back to back | 3,700 locked (W = 8); 4,596 at W = 4 | 4,453 cycles | bench `+test=workload`, signoff_first |
| Outline, starting utilization | about 2:1, 53% | 211.0 x 106.4 um, 53.1% (55.8% routed) | runs/route_first.rst, signoff_first |
| Signal layers | M1 to M7 | M2 to M7 used, nothing above | signoff_first |
| SLVT share | at most 35% | 0% | `make vt-share`, commit 070a01e |
| Static IR drop | 3% a rail | 1.15% VDD, 1.02% VSS | runs/ir_first.rst |
| DRC, LVS, routing | no class beyond a stock block's | 0 router markers, 0 DRC markers beyond the stock ones, LVS clean | signoff_first |
| Scan | 15 chains on core_clk, 1 on fab_clk | 622 or 623 flops a core chain, 56 on fab_clk, shift simulation passes | `make scan-sim` |
| Banned cells of the kit update | none after the ECO | none in the frozen synthesized and routed netlists | `make banned-cells` |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% lines and branches; 30/30 and 17/20 | CI function group |
| Power (workload) | | 77.1 mW, 64.4 mW of it in the macros | signoff_first |

`MERGE_WIDTH` is 4, chosen at the first synthesis because it comes nearest the planned size
(runs/synth_first.rst). The specification's bounds at that width are 4,096 cycles of latency and 4,596 cycles
a chunk; the locked goals still carry the width-8 bounds.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model tests, the unit tests, the merge-width elaboration check, sign-off's function group (lock,
design, bench, coverage, mutants), the four-state reset check, synthesis, the banned-cell and Vt counts,
placement, the floorplan check and its failing case, early sign-off on the placed DEF, the scan shift
simulation and the equivalence proof of the placed netlist. It ends with a line that counts passed and failed
checks and takes about 9 minutes on 15 cores.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the whole sign-off and then the
project's own checks on the routed design (about 45 minutes). `make views` writes the hand-off views (GDS,
LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC and the pin order) into `build/views/`; the LEF,
Liberty and pin order are also committed in views/, and sign-off holds them to the rebuilt ones.

Other targets: `make synth`, `make place`, `make cts`, `make grt`,
`make route`, `make final`, `make equivalence`, `make floorplan-check`, `make scan-sim`, `make vt-share`,
`make banned-cells`, `make loops`, `make views`, `make route-image`. A stage is redone when the content of its inputs
changes, and `build/` may be a link to a cache folder.

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD for pictures, Verilator, Python 3
with pytest, and the team's synthesis, place-and-route, simulation and equivalence tools, which
tools/README.rst names with their versions and the step that each runs.

## Documents

- doc/specification.rst: the plan and specification, with floorplan, clocking and the latency derivation
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/integration.rst: what the cluster top provides and assumes
- doc/design_review.rst: the design review table
- runs/: the run table (runs.csv), sign-off figures (signoff.csv) and a record of each run that decided something
