First clock tree and route
==========================

The synthesized netlist of commit 226c5c4 (MERGE_WIDTH 4, key unit with precomputed primitive
counts) was placed, given its clock trees, routed and extracted with ``make final`` on 8 threads. Two
runs decided the layout: one with the macro columns stacked flush, as placed before, and one with
0.432 um between stacked macros. Times are in ps, setup at the slow corner (SS) and hold at the fast
corner (FF).

Placement and the M6 overflow
-----------------------------

The placement report gave +39.8 ps of setup and -10.8 ps of hold with ideal clocks, and its global
route left one to three GCells over capacity on M6, all at the pin edge of buffer A
(x 55.9 to 57.0 um):

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:6 usage:7 congestion:1
   bbox = (55.8600, 31.3500) - (56.4300, 31.9200) on Layer -

Over a macro column only M6 runs east to west, and the crossing nets of buffer A (the bitonic run
words and the box-store write bus) peak at 46 nets in 5 um of height, about 85% of the M6 tracks
there. The report's route was a single pass. The flow's own global route, which follows the clock
tree and repair, runs up to 30 extra congestion passes and ended with no overflow in every run, so
the placement was left as it was. The placement report now runs those passes too, and still leaves
one GCell over by one track at (55.9, 73.5) um on the placement before the tree.

Clock trees
-----------

The trees are built of LVT buffers of whole-number drive (BUFx4, x8, x12, x16f) with a skew bound of
20 ps and clock wires priced on M5. After the tree the constraints are read again, so that port
budgets count from the mean register arrival, and each macro clock gate is moved to the tap of the
register tree that clocks its SRAMs about 55 ps ahead at the fast corner. Timing is then repaired at
both corners with margins of 5 ps (setup) and 10 ps (hold). The repair added 982 hold buffers, most
of them on scan paths.

Routed with stacked macros flush
--------------------------------

Global route had no overflow and +25.6 ps of setup, so detailed routing went ahead. It stopped with
16 markers after six rounds, every one at a boundary between two stacked macros, on M4:

.. code-block:: text

   violation type: Short   srcs: net:u_buffer_b._0701_ net:VSS
   bbox = (120.1440, 32.4480) - (120.1690, 32.4720) on Layer M4
   violation type: Metal Spacing   srcs: net:u_buffer_a._0700_ inst:u_buffer_a.u_bank0.u_macro
   bbox = (56.8720, 32.4000) - (56.8960, 32.4480) on Layer M4

The SRAM pin ``rd_out[0]`` lies 0.048 um above a macro's lower edge and ``clk`` 0.216 um below its
upper edge, so a flush neighbour's M4 blockage and supply bar leave no legal access to them. The
floorplan now leaves nine M4 tracks (0.432 um) between stacked macros, which keeps the macros on
the M4 grid and the end channels above 5.5 um.

Routed with the gap
-------------------

Detailed routing then ended with no marker, and no antenna fault was found. Extracted, the final
design meets setup and hold at both corners.

===============================  =============  ===========  ===========  ===========
Figure                           Place          Clock tree   Global       Final
===============================  =============  ===========  ===========  ===========
Setup WNS, SS                    +39.8 (ideal)  +35.6        +47.4        +51.6
Hold WNS, FF                     -10.8 (ideal)  +10.0        +11.3        +9.5
Setup WNS, FF                                   +239.3       +231.0       +247.6
Hold WNS, SS                                    +31.4        +34.2        +32.0
TNS (setup, hold)                0, 0           0, 0         0, 0         0, 0
Overflow, router markers         1 (one pass)                0            0
Cell area with macros (um2)      11,908         12,056       12,123       12,123
Utilization                      55%            55%          56%          56%
===============================  =============  ===========  ===========  ===========

The final design holds 37,749 cells besides fill and taps. Clock arrivals at the registers, from the
extracted layout (``scripts/clock_report.py``):

=========  ======  ======  =========  =========  ===============  =================
Clock      Corner  Mean    Min        Max        Port registers   SRAMs ahead by
=========  ======  ======  =========  =========  ===============  =================
core_clk   SS      224.9   218.3      243.6      within 14.9      42.8 to 64.9
core_clk   FF      136.1   129.4      147.1      within 8.1       27.9 to 42.5
fab_clk    SS      66.4    65.8       66.8       within 0.7
fab_clk    FF      37.7    37.0       38.1       within 0.7
=========  ======  ======  =========  =========  ===============  =================

What was not checked
--------------------

- These figures are the flow's own, with one extraction for both corners. Sign-off's are in
  ``signoff_first.rst``.
- The SRAMs end 28 to 43 ps ahead of the registers at FF, short of the 55 ps aimed at, because the
  gates' own wire and load slow the chosen taps and the earlier taps near the box store lie far from
  it. Hold repair covered the rest with buffers.
- The clock report was seen to fail on ``tests/cases/clock_arrivals_bad.tsv`` (an arrival that is no
  number), exit 1.
