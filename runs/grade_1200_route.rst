Grade bvhb_1200: placement, clock tree, route and last-violation ECO
====================================================================

``make grade-eco`` ran the grade's flow (``flow/config_1200.mk``, variant ``g1200``, 8 threads) from
the synthesized netlist of ``synth_1200.rst`` to GDS, then the ECO stage on its routed database, at
commit b9437b4 with the tools of 5ce4003. The flow runs on the updated kit (RC settings and extraction
rules raised by 10% on M1 to M5) from the floorplan on. The outline, pins, macro columns, power grid and
scan plan are those of release 1.0; only the settings below differ.

========================  ======================================================================
Setting                   Grade
========================  ======================================================================
Cells                     LVT, RVT and SLVT logic; SLVT registers, latches and clock gates barred
Constraints               ``constraints/bvhb_1200/``, core_clk at 833 ps
Clock repair              ``flow/cts_repair_1200.tcl``: macro gates moved and buffered, then the port
                          budgets read against the final tree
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
Clock tree (SS)     45.1 ps          43.8 ps          14.6 ps
Global route (SS)   51.0 ps          47.7 ps          25.6 ps
Routed (SS)         41.7 ps                           18.8 ps
Routed (FF)         21.1 ps                           14.0 ps
Sign-off            42.3 ps                           18.8 ps
==================  ===============  ===============  ===============

The skew figures are max minus min of the register clock pins by the flow's clock report, and the last
row is sign-off's ``clock_skew_ns``. The macros are now 15 to 27 ps ahead of the registers at FF and 21
to 41 ps at SS, against 23 to 50 and 32 to 79 in release 1.0. The SRAM paths keep over 300 ps of setup
slack, and hold into the macros is met with the smaller offset.

Timing by stage
---------------

=================  =========  ===========  =========  ==========  ==========
Stage              Setup SS   Hold FF      Overflow   Area (um2)  Skew SS
=================  =========  ===========  =========  ==========  ==========
Placement (ideal)  -2.7       -6.8         0          14,055
Clock tree         +8.8       +3.7                    14,351      14.6
Global route       +5.9       -8.2                    14,420      25.6
Routed             +9.9       +2.1                    14,420      18.8
ECO                +5.0       +10.5                               
Sign-off (ECO)     +3.2       +10.1                               18.8
=================  =========  ===========  =========  ==========  ==========

Slacks are in ps, by the flow's own timing (extracted after routing) but for the last row. Detailed
routing left 0 violations and 0 antenna faults.

The ECO stage found no banned cell, added 1,074 buffers, resized 175 cells and moved one, and kept
52,261 of 52,436 instances in place. Most additions are hold buffers for the FF corner (flow hold margin
10 ps). SLVT cells are 7.1% of 53,498 after the ECO, and no banned cell is in its netlist.

Path classes
------------

The classes of the start report, timed by ``make grade-classes`` on the grade's own databases with the
port budgets read against the final tree:

=========================  ===========  ===========  ===========  ===========
Class (worst, ps)          Start        Placed       Routed       ECO
=========================  ===========  ===========  ===========  ===========
Head selector              +109.1       +230.6       +172.0       +172.0
Insertion stage loops      -9.5         +118.2       +96.4        +96.4
Insertion stage outputs    -55.2        +45.5        +33.0        +33.0
Bitonic run word           -60.0        +30.6        +24.8        +22.6
SRAM read                  +348.3       +312.9       +309.8       +309.8
SRAM write                 +333.4       +377.3       +357.7       +357.6
Emitter push or pop        +238.7       +238.6       +192.0       +192.3
Clock-gate enables         +319.0       +525.9       +295.3       +294.8
Input ports                -49.1        -2.7         +0.8         -4.0
Output ports               +13.9        +103.3       +96.0        +95.9
=========================  ===========  ===========  ===========  ===========

The placed column has ideal clocks. Every class that the start report named closed without an RTL
change. The worst input-port paths are scan inputs, timed in the functional mode at the 410 ps budget
and held in shift mode against the fabric clock, whose tree is 88 ps shorter at FF. Their hold buffers
take most of the window, and the routed ECO database has 3 such endpoints at -4.0 ps by this report.
Sign-off picks its own reference register nearest the mean and finds them met (+3.2 ps is the block's
worst setup, on such a path), so this is the grade's least margin. A fabric tree built to the core
tree's insertion delay would widen the window and was not tried.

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
- The fabric clock tree was not balanced against the core tree.
