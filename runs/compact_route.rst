Compact derivative: synthesis, route and ECO
============================================

Synthesis
---------

``make synth VARIANT=compact`` maps the RTL with every parameter at its default to the SS Liberty of
LVT and RVT at 909 ps, as the frozen block's synthesis does, and reads no banned cell. It wrote
``build/bvhb_compact/synth/bvhb.v`` byte for byte equal to the frozen block's synthesized netlist
(44,460 cells, 12,490.4 um2 with the macros), and ``make banned-cells VARIANT=compact`` counts no
banned cell in it (no SLVT register and no fractional drive), without the frozen block's allowance
for SLVT registers. The derivative therefore has the frozen block's function by construction, and
sign-off's ``equiv`` and ``rtl`` checks prove its routed netlist equal to the RTL.

Route
-----

The third placement of runs/compact_place.rst went through the tree, global route, detailed route
and extraction (``make compact-eco`` at commit 9dc8fdd, 8 threads, 4 minutes 38 seconds with the
ECO stage). Figures in ps from the flow's own reports, setup at SS and hold at FF unless stated.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Placed      Tree        Global      Routed      ECO stage
                                                    route
==========================  ==========  ==========  ==========  ==========  ==========
Setup WNS, SS               -46.7       +30.4       +37.7       +40.5       +40.1
Hold WNS, FF                -10.4       +10.0       +10.0       +9.5        +10.4
Hold WNS, SS                            +29.8       +28.3       +28.8       +28.9
core_clk skew, SS / FF                  23.4/21.9               22.5/14.0
Overflow, router markers                            0           0
==========================  ==========  ==========  ==========  ==========  ==========

The tree stage moved each macro clock gate onto a tap and drove it from a BUFx8 beside that tap,
and delayed the fabric tree by 8 BUFx4 to the core tree's insertion at FF:

.. code-block:: text

   cts: core_clk registers at 157.4 ps (fast), macros aimed 55 ps earlier
   cts: u_buffer_a.u_macro_clock_gate.u_icg on clknet_leaf_0_core_clk (42.4 ps, 61.0 um away), 4 macros, 52.5 ps behind the gate
   cts: u_buffer_b.u_macro_clock_gate.u_icg on clknet_leaf_0_core_clk (42.4 ps, 12.5 um away), 4 macros, 56.4 ps behind the gate
   cts: fab_clk delayed by 8 buffers, registers at 156.0 ps (fast) against core_clk at 158.4 ps

After routing the SRAMs are clocked 32 to 41 ps ahead of the register mean at FF and 51 to 68 ps
at SS. Detailed routing ended with no violation, and no antenna was left.

The ECO stage on the routed database (the kit update's script, with the derivative's settings and a
setup margin of 15 ps) found no banned cell, added 840 cells and resized 271 for hold at FF, kept
99.47% of cells in place and rerouted 2,188 nets without a violation. The single-cycle loops at SS
after it (``make loops-eco`` with the derivative's arguments):

.. code-block:: text

   merge head selector registers  269.5
   insertion stage 4              137.3   (worst of the seven stages)
   emitter push decision          329.6
   insertion stage 2 output        40.1   (worst of the seven outputs)

Picture by unit
---------------

.. image:: compact_route_units.png

The routed derivative after its ECO (``make unit-image`` on ``build/bvhb_compact/eco/bvhb_compact_eco.def``,
reduced to 900 pixels). The key unit and the bitonic network fill the 21 um west column. As in the
frozen block, the emitter's key fetch sits west of buffer B, next to its pins, and part of the merge
unit's read FIFOs north of the box-store pair in the emitter column.

Against release 1.0
-------------------

============================  ====================  ====================
Figure                        Release 1.0 frozen    bvhb_compact
============================  ====================  ====================
Die area                      26,459 um2            22,450 um2 (-15.2%)
Placed cells, besides macros  49,966                51,586
Cell area with macros         14,322 um2            14,370 um2
Setup WNS at SS, flow         +21.0 ps (909 ps)     +40.1 ps (909 ps, new capacitance)
Hold WNS at FF, flow          +9.1 ps               +10.4 ps
core_clk skew at SS, flow     41.7 ps               22.5 ps
Worst loop at SS              +71.0 ps              +137.3 ps
Worst stage output at SS      +26.6 ps              +40.1 ps
============================  ====================  ====================

The derivative has more margin than the frozen block on the loops, although its cells are
denser, because the grade's clock plan keeps its skew near 20 ps and repair may use SLVT logic
cells (5.0% of cells).

Not checked
-----------

The figures above are the flow's. Sign-off's are in runs/signoff_compact.rst.
