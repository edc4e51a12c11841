# Amritsar-BVHB

Amritsar-BVHB is the bitonic-merge BVH builder of a ray-tracing accelerator. It takes a chunk of up to
1,024 primitive boxes on a 192-bit valid/ready port, forms a 31-bit Morton key for each, sorts the keys with
an eight-input bitonic network and seven merge passes through two banks of SRAM, and sends every internal node
of the binary radix tree, with its children and refitted box, out on a 96-bit port at a fixed latency. It is a
flat block on ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) with twelve SRAM macros, and the cluster top
places eight copies. `MERGE_WIDTH` is 4, chosen at the first synthesis (runs/synth_first.rst).

![Placed layout](doc/layout.png)

The design is **not signed off**. The open items stand in signoff/pending with their figures.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Latency, last primitive in to last node out (full chunk) | 3,200 cycles locked (W = 8); 4,096 at W = 4 | 3,941 cycles, spread 0 | bench `+test=workload`, commit 226c5c4 |
| Chunk period, back to back | 3,700 cycles locked (W = 8); 4,596 at W = 4 | 4,453 cycles | bench `+test=workload`, commit 226c5c4 |
| Synthesized cells | about 30,000 planned, 100,000 x 1.5 bar | 33,279 | runs/synth_first.rst |

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model tests, the merge-width elaboration check, sign-off's function group (lock, design, bench,
coverage, mutants), the four-state reset check, synthesis, the banned-cell and Vt counts, placement, the
floorplan check, early sign-off, the scan shift simulation and the equivalence proof of the placed netlist, and
ends with a line that counts passed and failed checks.

Other targets: `make synth`, `make place`, `make eqcheck`, `make floorplan-check`, `make scan-sim`,
`make vt-share`, `make banned-cells`.

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Verilator, Python 3 with pytest, and the team's
synthesis, place-and-route, simulation and equivalence tools, which tools/README.rst names with their versions
and the step that each runs.

## Documents

- doc/specification.rst: the plan and specification, floorplan and clocking
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/integration.rst: what the cluster top provides and assumes
- doc/design_review.rst: the design review table
- runs/: the run table and a record of each run that decided something
