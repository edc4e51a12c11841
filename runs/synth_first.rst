First synthesis and the merge width
===================================

The first synthesis of the full design decides ``MERGE_WIDTH``. The plan counts about 30,000
synthesized cells (45,000 to 50,000 once placed), and the width is set within 4 to 8 to come nearest
that count. The design was synthesized at both legal widths from the RTL committed at bc8a402, with
the settings of ``make synth`` (slow corner, LVT and RVT, fractional drives barred, registers kept,
units kept apart), at ``core_clk`` of 909 ps and ``fab_clk`` of 2,000 ps. An earlier trial on the
working tree, before the last units were committed, gave counts within 2% of these.

Result
------

Cells and area by unit (area in um2, macros included):

================  ==========  ==========  ==========  ==========  ============
Unit              Cells W=8   Area W=8    Cells W=4   Area W=4    Plan (W=8)
================  ==========  ==========  ==========  ==========  ============
Merge             20,266      3,311       9,374       1,609       17,000
Emitter           12,197      1,943       12,258      1,945       7,000
Bitonic           6,503       829         6,494       828         4,500
Key buffers (2)   3,072       3,214       3,071       3,212
Box store         933         2,890       932         2,889
Key, control,     1,675       246         1,684       245         2,500
registers, top
Total             44,646      12,433      33,813      10,729      30,000
================  ==========  ==========  ==========  ==========  ============

The twelve macros account for 5,698 um2 of each total, so the logic takes 6,735 um2 at W = 8 and
5,031 um2 at W = 4, against about 6,000 um2 in the plan. The layout estimate of synthesis gave:

.. code-block:: text

   W=8  FLOW-040 44646 cells, 12681 of them registers, area 12433.3; the clock of 909 ps is missed by 3 ps
   W=4  FLOW-040 33813 cells, 9515 of them registers, area 10728.7; the clock of 909 ps is met with 2 ps to spare

Decision
--------

``MERGE_WIDTH`` is set to 4. At W = 4 the count is 13% above the plan, and at W = 8 it is 49% above
it, which would put the placed design near 70,000 cells (1.5 to 1.67 times, as planned) against a
sign-off bar of 100,000, with the ECO still to add repair buffers. The merge unit is the only unit
that shrinks with the width. The emitter and the bitonic network are already about 75% and 44% over
their own estimates at either width, so the plan's total cannot be reached at W = 8 without
redesigning them.

At W = 4 each pass takes 256 groups, so the latency bound becomes 4,096 cycles and the chunk period
bound 4,596 cycles, as the plan states for this width. Both are reset at RTL freeze. The RTL
default of the parameter was set to 4 after this record.

Timing
------

The estimate's worst path at W = 8 runs from the core reset synchronizer to ``ing_ready``, through
the gate that holds the port handshakes low in reset (3 ps late). At W = 4 it is the second compare
level of the bitonic network (2 ps early). Timed with ideal clocks and wires by fan-out alone, before
any repair (``paths.rpt``), the worst endpoints are an insertion stage's output at W = 8 (-117 ps)
and the primitive count of the key unit, from ``ing_single``, at W = 4 (-80 ps). The single-cycle
loops, timed the same way (``loops.rpt``):

==========================  ===============  ===============
Loop                        Slack W=8 (ps)   Slack W=4 (ps)
==========================  ===============  ===============
Merge head selector         564              530
Insertion stages, worst     -34 (stage 5)    81 (stage 1)
Emitter push decision       24               83
==========================  ===============  ===============

At W = 8 four of the seven insertion stages are already short of the clock before placement. At
W = 4 every loop keeps margin for the kit update, which the plan puts at about 15 ps for the flop swap.

Equivalence
-----------

The netlists of both widths were proved equal to the RTL by the equivalence check (exit 0, 20 s
and 36 s), with
``scan_en`` held at 0, both resets asserted at the start, an x of the RTL free to take any value, and
glitches and crossings not checked. Without the reset the check found no relation between the
registers and gave no answer after 15 minutes. A copy of the netlist with the inverter before
``node_data[5]`` replaced by a buffer was refused as not equivalent (exit 1). A copy with one AND gate
inside the emitter turned into an OR gave no answer within the 30-minute budget (exit 2), which also
fails the check, but without a counterexample.

What was not checked
--------------------

- No layout was run, so the placed cell count is an estimate.
- Hold is not timed by synthesis.
- After the merge unit was trimmed for W = 4 (commit 7a3a999), ``make synth`` gave 33,279 cells and
  10,658 um2, with the clock met by 11 ps in the estimate, and that netlist was also proved equal
  to the RTL.
