Grade bvhb_1200: placement, clock tree, route and last-violation ECO
====================================================================

``make grade-eco`` ran the grade's flow (``flow/config_1200.mk``, variant ``g1200``, 8 threads) from
the synthesized netlist of ``synth_1200.rst`` to GDS, then the ECO stage on its routed database. The
layout that stands is that of commit aff89ad; two earlier runs (b9437b4 and the first, 41f0a6e) are
described where they decided something. The flow runs on the updated kit (RC settings and extraction
rules raised by 10% on M1 to M5) from the floorplan on. The outline, pins, macro columns, power grid and
scan plan are those of release 1.0; only the settings below differ.

========================  ======================================================================
Setting                   Grade
========================  ======================================================================
Cells                     LVT, RVT and SLVT logic; SLVT registers, latches and clock gates barred
Constraints               ``constraints/bvhb_1200/``, core_clk at 833 ps
Clock repair              ``flow/cts_repair_1200.tcl``: macro gates moved and buffered, the fabric
                          tree delayed to the core tree's insertion at FF, then the port budgets read
                          against the final tree
Last violations           the routed-database ECO stage with a 15 ps setup margin
========================  ======================================================================

Clock tree
----------

The first grade run kept the released tree plan and ended with 43.8 ps of core_clk skew at the clock
tree stage, the same 40-odd ps as release 1.0. About 380 read-data registers beside the SRAM columns
(``u_buffer_b.read_data``, ``u_buffer_a.read_data``, ``u_box_store.read_data``) arrived 25 to 35 ps
after the rest. Tracing one of them showed the cause: the six macro clock gates are hung on early taps
near the root after the tree is built, and each brings up to 64 um of wire onto that tap, so every
register below the tap is late.

Two tries that did not work are kept here. Moving the late leaf buffers onto earlier taps left the
spread as it was (228.6 to 271.5 ps), because the chosen taps were loaded in turn. Evening out the
tree with the router's own tree repair cut the skew only to 35.1 ps, since it counted the macros'
deliberate offset as skew.

The fix that stood: each moved macro clock gate is driven by a BUFx8 placed beside its tap, so the tap
sees one short stub (``flow/macro_clock_buffers.tcl``). The port budgets are read only after that, so
their reference registers lie near the mean of the final tree.

==================  ===============  ===============  ===============
Stage               Release 1.0      Grade, first     Grade
==================  ===============  ===============  ===============
Clock tree (SS)     45.1 ps          43.8 ps          14.8 ps
Global route (SS)   51.0 ps          47.7 ps          27.6 ps
Routed (SS)         41.7 ps                           19.3 ps
Routed (FF)         21.1 ps                           14.5 ps
Sign-off            42.3 ps                           19.2 ps
==================  ===============  ===============  ===============

The skew figures are max minus min of the register clock pins by the flow's clock report, and the last
row is sign-off's ``clock_skew_ns``. The grade column is the run of aff89ad. The macros are now 16 to 28
ps ahead of the registers at FF and 22 to 42 ps at SS, against 23 to 50 and 32 to 79 in release 1.0. The SRAM paths keep over 300 ps of setup
slack, and hold into the macros is met with the smaller offset.

Fabric clock
------------

The run at b9437b4 signed off with +3.2 ps of setup, on scan inputs (``grade_1200_route`` history in
``signoff_1200.rst``). In shift mode both clocks share the tester's edge and every scan port is held
against both, and the fabric tree was 88 ps shorter than the core tree at FF. Each scan input
therefore carried eight or nine hold buffers, which left its functional-mode setup at SS, against the
410 ps budget, a few ps from failing, and the views' own timing found it 0.2 ps short. Seven BUFx4
placed at the ``fab_clk`` pin now bring the fabric registers to within 8 ps of the core registers at
FF (145.1 against 144.2 ps at the tree stage). Paths between the clocks are bounded crossings with no
hold check, and the AHB budgets count from the fabric mean, so nothing else moves.

Timing by stage
---------------

=================  ===========  ===========  =========  ==========  ==========
Stage              Setup SS     Hold FF      Overflow   Area (um2)  Skew SS
=================  ===========  ===========  =========  ==========  ==========
Placement (ideal)  -2.7         -6.8         0          14,055
Clock tree         +21.9        +10.0                   14,359      14.8
Global route       +14.0        +10.1        0          14,474      27.6
Routed             +18.6        -3.2                    14,474      19.3
ECO                +18.7        +13.3
=================  ===========  ===========  =========  ==========  ==========

Slacks are in ps, by the flow's own timing (extracted after routing). Detailed routing left 0
violations and 0 antenna faults. The starting utilization is 53.1% (7,948 um2 of cells and 5,698 um2
of macros in the 25,719 um2 core, by ``make floorplan-check GRADE=1200``).

The ECO stage found no banned cell, added 1,081 buffers, resized 259 cells, moved none, and kept
52,386 of 52,645 instances in place. Most additions are hold buffers for the FF corner (flow hold
margin 10 ps). SLVT cells are 3.4% of 53,714 after the ECO, and no banned cell is in its netlist.

=====================  ==============  ==============  ==============
Figure (flow)          41f0a6e         b9437b4         aff89ad
=====================  ==============  ==============  ==============
Skew SS, tree stage    43.8 ps         14.6 ps         14.8 ps
Setup SS, tree stage   +7.7 ps         +8.8 ps         +21.9 ps
Setup SS, after ECO    (no ECO)        +5.0 ps         +18.7 ps
Hold FF, after ECO     (no ECO)        +10.5 ps        +13.3 ps
Sign-off setup SS      -0.45 ps        +3.2 ps         +30.5 ps
SLVT share             7.7%            7.1%            3.4%
=====================  ==============  ==============  ==============

Path classes
------------

The classes of the start report, timed by ``make grade-classes GRADE=1200`` on the grade's own
databases of aff89ad with the port budgets read against the final tree:

=========================  ===========  ===========  ===========  ===========
Class (worst, ps)          Start        Placed       Routed       ECO
=========================  ===========  ===========  ===========  ===========
Head selector              +109.1       +230.6       +200.7       +200.6
Insertion stage loops      -9.5         +118.2       +86.0        +85.9
Insertion stage outputs    -55.2        +45.5        +20.2        +20.2
Bitonic run word           -60.0        +30.6        +19.5        +19.5
SRAM read                  +348.3       +312.9       +308.1       +307.9
SRAM write                 +333.4       +377.3       +352.2       +352.1
Emitter push or pop        +238.7       +238.6       +225.7       +225.7
Clock-gate enables         +319.0       +525.9       +294.2       +289.9
Input ports                -49.1        -2.7         +31.5        +31.5
Output ports               +13.9        +103.3       +101.0       +100.9
=========================  ===========  ===========  ===========  ===========

The placed column has ideal clocks. Every class that the start report named closed without an RTL
change, and no endpoint of the ECO database fails by this report. The input ports were the grade's
least margin before the fabric tree was delayed (-4.0 ps by this report on the ECO database of
b9437b4, +3.2 ps by sign-off); they now have +31.5 ps. The least margins are now the bitonic run word
(+19.5 ps, ``stage_second`` to ``run_write_data``) and the stage 6 output (+20.2 ps).

Picture
-------

``route_1200_units.png`` is the routed grade after its ECO with cells coloured by unit, drawn with
``make unit-image UNIT_IMAGE_DEF=build/bvhb_1200/eco/bvhb_1200_eco.def`` and reduced to 1,000 pixels. The
placement follows release 1.0's: key and bitonic network west of buffer A, the merge unit between the
buffers, the emitter between the box-store columns.

What failed or went unchecked
-----------------------------

- The first clock repair (leaf moves) and the router's tree repair are described above; neither is in
  the flow.
- The first grade run, routed with the first clock fix and without the ECO stage, failed sign-off's
  setup at SS by 0.45 ps on one path (``scan_in[8]`` through eight hold buffers to
  ``u_merge.u_queue_b.entry[794]/SI``). The flow had read the port budgets against a reference register
  chosen before the macro gates moved, which lay about 18 ps from sign-off's. Reading the budgets after
  the move, and the ECO stage's 15 ps margin, closed it.
- The run at b9437b4 had the fabric tree 88 ps shorter than the core tree at FF, which took the scan
  inputs to +3.2 ps at sign-off and to -0.2 ps in the views' own timing; its views were not kept.
