First synthesis and the merge width
===================================

The first synthesis of the full design decides ``MERGE_WIDTH``. The plan counts about 30,000
synthesized cells (45,000 to 50,000 once placed), and the width is set within 4 to 8 to come nearest
that count. The design was synthesized at both legal widths with ``make synth`` settings (slow
corner, LVT and RVT, fractional drives barred, registers kept, units kept apart), at ``core_clk`` of
909 ps and ``fab_clk`` of 2,000 ps.

Note that the RTL was the working tree on top of commit 24ebdb7, in which the bitonic, merge, key,
control, register, handshake and box store units were present but not yet committed. The count must
be repeated once they land, and this record updated if the choice changes.

Result
------

Cells and area by unit (area in um2, macros included):

================  ==========  ==========  ==========  ==========  ============
Unit              Cells W=8   Area W=8    Cells W=4   Area W=4    Plan (W=8)
================  ==========  ==========  ==========  ==========  ============
Merge             20,403      3,321       9,368       1,612       17,000
Emitter           12,171      1,944       11,753      1,938       7,000
Bitonic           6,493       832         6,470       828         4,500
Key buffers (2)   3,071       3,214       3,071       3,213
Box store         933         2,890       932         2,889
Key, control,     1,675       245         1,685       245         2,500
registers, top
Total             44,746      12,447      33,279      10,725      30,000
================  ==========  ==========  ==========  ==========  ============

The twelve macros account for 5,698 um2 of each total and for none of the cells beyond their
instances, so the logic takes 6,749 um2 at W = 8 and 5,027 um2 at W = 4, against about 6,000 um2 in
the plan. The layout estimate of synthesis gave these results:

.. code-block:: text

   W=8  FLOW-040 44746 cells, 12681 of them registers, area 12446.6; the clock of 909 ps is missed by 9 ps
   W=4  FLOW-040 33279 cells, 9515 of them registers, area 10725.2; the clock of 909 ps is met with 20 ps to spare

Decision
--------

``MERGE_WIDTH`` is set to 4. At W = 4 the count is 11% above the plan; at W = 8 it is 49% above it,
which would put the placed design near 70,000 cells (1.5 to 1.67 times, as planned) against a sign-off bar of 100,000, with the ECO
still to add repair buffers. The merge unit is the only unit that shrinks with the width. The emitter
and the bitonic network are already about 70% and 44% over their own estimates at either width, so the
plan's total cannot be reached at W = 8 without redesigning them.

At W = 4 each pass takes 256 groups, so the latency bound becomes 4,096 cycles and the chunk period
bound 4,596 cycles, as the plan states for this width. Both are reset at RTL freeze.

Timing
------

The worst estimated path at both widths runs from the core reset synchronizer to ``ing_ready`` and
the node outputs, through the gate that holds the port handshakes low in reset (W = 8: 9 ps late;
W = 4: 20 ps early). The single-cycle loops, timed with ideal clocks and wires by fan-out alone
(``loops.rpt``):

==========================  ===============  ===============
Loop                        Slack W=8 (ps)   Slack W=4 (ps)
==========================  ===============  ===============
Merge head selector         521              526
Insertion stages, worst     -23 (stage 2)    52 (stage 2)
Emitter push decision       84               73
==========================  ===============  ===============

These figures come before placement, repair and the clock tree, and the insertion stages at W = 8
are already short of the clock.

What was not checked
--------------------

- The count used uncommitted RTL, as noted above.
- No layout was run, so the placed cell count is an estimate.
- The equivalence check of these netlists had not finished when this record was written.
