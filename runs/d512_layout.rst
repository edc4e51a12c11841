Derivative bvhb_512: placement and route
========================================

``make d512-eco`` builds the derivative from its netlist: floorplan with the stacked buffers (see
runs/d512_floorplan.rst), scan swap, grid, placement with the clock gates moved to their sinks, scan
stitched by location, spare groups, the clock tree with the grade's macro-tap buffers, global and detailed
route, and the kit update's ECO stage for the last violations, all on the updated kit with 8 threads.
Two layouts were built. The first (commit 9d25507) passed every sign-off check but ``record``. The second
(commit 6d8abae) changed only the spare cells and the spare flip-flops' clocks, and is the one signed off.

===============================  ==================  ==================
Figure (slow corner unless FF)   First layout        Second layout
===============================  ==================  ==================
Setup after the tree             +35.9 ps            +27.6 ps
Setup after global route         +31.1 ps            +17.8 ps
Global-route overflow            0                   0
Setup after detailed route       +35.4 ps            +23.5 ps
Hold at FF after the ECO stage   +12.8 ps            +13.2 ps
Router violations                0                   0
core_clk skew (registers)        19.9 ps             38.6 ps
Spare groups, farthest register  45, 26.3 um         46, 15.3 um
Clock-tree power (TT, workload)  2.236 mW            2.155 mW
Logic power (TT, workload)       9.200 mW            9.083 mW
===============================  ==================  ==================

The global route of the second layout uses 31.1% of M4, 11.9% of M5 and 22.5% of M6, with no overflow on
any layer; its tightest spot is 98% of what the router can fill, at the south edge under the merge unit.
At the buffer column the M6 map (below, ``make d512-image``, routed DEF of the second layout) is warmest at
the two band-free ends of the column, where the crossing buses pass as planned, and in the escape
channels in front of the four bands; no gcell there is over capacity.

.. image:: d512_congestion_m6.png
   :width: 400

.. image:: d512_units.png

The picture by unit shows the buffer column at the west edge with the key unit (green) and the box-store
write stage (red) west of it, the bitonic unit (yellow) in front of the pin edge, the merge unit (cyan)
around it, the emitter (magenta) with its fetch reaching up to buffer A, and the box store at the east
edge.

Spares. In the first layout the grid of spare groups put points on the buffer column and its escape
channels, which legalization moved, and registers at the pin edge were 26.3 um from a group (the check
allows 20). Grid points on a macro or channel are now left out, and groups are added at the register
farthest from every group until each has one within 16 um: three were added, and the farthest register is
15.3 um from a group. 46 groups of 14 hold 636 spares (45 groups and 622 in the first layout), with a
fab_clk group of four flip-flops beside the AHB slave.

Spare clocks. In revision D the spare flip-flops sat on the clock roots and got 16 leaves of their own.
Here they are taken off the roots before the tree is built and hung on the nearest ungated leaf that
already clocks registers (``flow/d512_cts_repair.tcl``): 25 of the 94 are within 10 um of their leaf, the
farthest 75.3 um, because most leaves are behind a clock gate. The clock tree's power fell by 0.081 mW.
The cost is skew: the long spare wires load 14 leaves, and the registers' core_clk skew at SS rose from
19.9 to 38.6 ps, still within the 45.5 ps (5% of the period) that the specification and sign-off's clock
checks allow; port-register skew stayed below 8 ps.

Gated banks. Each gate stands at its sinks' centre, but a bank's flip-flops spread with the data path.
Measured on the second layout's DEF as the farthest flip-flop from the centre of its gate's flip-flops,
the stack's groups 3 to 7 reach 40.6 to 42.7 um (mean 21 um), the merge queue entries 42 to 46 um, as in
revision D (35 to 50 um). The box-store write stage and the key beat register span the die by design,
from the ingest at the west edge to the box store at the east. No placement constraint was used in this
layout. Three later fence trials on the stack's groups (runs/d512_bank_fences.rst) brought them to 9.1 to
20.6 um but broke core_clk skew at SS or cost 7 to 14% more wire, and were not adopted: the item stays open.
