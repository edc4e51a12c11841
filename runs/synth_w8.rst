Synthesis at merge width 8
==========================

The block is rebuilt at ``MERGE_WIDTH`` = 8, the width that comes nearest the planned 50,000 instances
once the routed design at W = 4 showed 1.14 placed cells for each synthesized one (38,119 for 33,367).
This run is ``make synth`` on the RTL with the width-8 default and a second copy of each insertion
stage's feedback register, which drives only the compare against the last lane and the largest-record
multiplexer. Settings are those of ``make synth``: slow corner, LVT and RVT, fractional drives barred,
registers kept, units kept apart, ``core_clk`` of 909 ps.

Result
------

=================================  ==========  ============  ==========  ============
Unit                               Cells W=8   Area (um2)    Cells W=4   Area W=4
                                                             (synth_first, bc8a402)
=================================  ==========  ============  ==========  ============
Merge                              20,345      3,362.5       9,374       1,609
Emitter                            11,898      1,941.1       12,258      1,945
Bitonic                            6,539       836.2         6,494       828
Key buffers (2)                    3,074       3,214.6       3,071       3,212
Box store                          933         2,889.5       932         2,889
Key                                697         119.1
Control                            312         41.0
Registers                          84          9.9
Top (synchronizers, port gates)    578         76.4
Total                              44,460      12,490.4      33,813      10,729
=================================  ==========  ============  ==========  ============

The key, control, registers and top took 1,684 cells together at W = 4. The twelve macros hold
5,698 um2, so the logic takes 6,792 um2. Of the 44,460 cells, 12,898 are registers. The layout
estimate of synthesis:

.. code-block:: text

   FLOW-040 44460 cells, 12898 of them registers, area 12490.4; the clock of 909 ps is missed by 14 ps
   FLOW-046 the latest path runs from u_core_reset_sync.q$_DFF_P_/QN to ing_ready

That path is the gate that holds the port handshakes low in reset, which the layout buffers at the
port. It met after routing at W = 4.

Single-cycle loops
------------------

Timed with ideal clocks and with wires by fan-out alone, before any repair (``loops.rpt``):

==========================  ===============  ==================================
Loop                        Slack (ps)       First synthesis at W = 8 (bc8a402)
==========================  ===============  ==================================
Merge head selector         +500.9           +564
Insertion stage 1           +92.2
Insertion stage 2           +95.0
Insertion stage 3           +82.3
Insertion stage 4           +93.4
Insertion stage 5           +108.8           -34 (worst stage)
Insertion stage 6           +114.5
Insertion stage 7           +126.4
Emitter push decision       -89.0            +24
==========================  ===============  ==================================

The loop copy of the feedback register takes every insertion stage from -34 ps to at least +82 ps. The
emitter figure is not a loop path: its worst endpoint is the 31-bit push select, which starts at the
key fetch's read pointer and ends on 33 register inputs through one unbuffered inverter (202 ps at
that load). The layout buffers this net, and after routing at W = 4 the emitter decision had +320 ps.
The figure is carried into the placed and routed runs, which judge it.

Placement
---------

The first placement of this netlist (``make place``, outline 227.232 x 114.75 um, 53.8% starting
utilization) gave +41.1 ps of setup slack at SS with ideal clocks, scan flops and clock gates, OCV and
uncertainty, within 5% of the period, and 55.0% placed utilization.

What was not checked
--------------------

- The equivalence proof of this netlist runs in CI (``make equivalence`` on the placed, scan-stitched
  netlist), not in this record.
- Hold is not timed by synthesis.
