Compact derivative: floorplan report
====================================

``flow/floorplan_compact.tcl`` runs as the flow's macro placement step, after the scan swap, and
reads every figure from the design by query: each unit's cell area with scan flip-flops, the placed
stacks, the tech layers' pitches and the placed pins. It prints the report below before placement
starts and stops the flow on a column above 60%, an emitter column under 39 um, or a macro column
that more nets cross than M6 has usable tracks over it. The report is the one of
``make place VARIANT=compact`` at commit d5b4e04 (the synthesized netlist is the frozen block's,
byte for byte, see runs/compact_route.rst).

First floorplan: one density for the west and merge columns
-----------------------------------------------------------

An earlier version of the script, not committed, gave the west and merge columns one density and
the emitter column its minimum width. Its report passed:

.. code-block:: text

   floorplan: 136.7 um of free width, west and merge columns sized for 52.0% of their area
   floorplan: west    column 1.1 to 19.4 um, 18.4 um wide, cells 1050 of 2037 um2 free (134 from channels and fields), 51.5%
   floorplan: merge   column 36.2 to 115.3 um, 79.2 um wide, cells 4490 of 8611 um2 free (401 from channels and fields), 52.1%
   floorplan: emitter column 150.6 to 189.6 um, 39.0 um wide, cells 2391 of 5172 um2 free (1127 from channels and fields), 46.2%

Placement then put 2,066 of the bitonic network's 6,501 cells east of buffer A, and 584 nets
crossed buffer A against the 389 counted. The network's two compare levels a cycle then straddled
the macros, and the bitonic run-word class missed setup by 53.1 ps at placement (101 endpoints,
TNS -2,431.7 ps), against +37.7 ps for the same class in the frozen block's placement. Every other
class met. The tightest global-route area was at buffer A's west edge (93% of capacity). The
first placement of runs/compact_place.rst has the details.

Second floorplan: the west column on its own density
----------------------------------------------------

The west column is now sized for 45%, and an inclusive region keeps the key unit and the bitonic
network west of buffer A. The merge column takes the rest.

.. code-block:: text

   floorplan: west    units 1050 um2 of cells with scan flops
   floorplan: merge   units 4490 um2 of cells with scan flops
   floorplan: emitter units 2391 um2 of cells with scan flops
   floorplan: 136.7 um of free width, the west column sized for 45%
   floorplan: 7236 cells of the key unit and the bitonic network kept west of buffer A
   floorplan: hard blockage over the 1.856 um gap east of column 1
   floorplan: west    column 1.1 to 22.5 um, 21.4 um wide, cells 1050 of 2351 um2 free (134 from channels and fields), 44.7%
   floorplan: merge   column 39.2 to 115.3 um, 76.2 um wide, cells 4490 of 8297 um2 free (401 from channels and fields), 54.1%
   floorplan: emitter column 150.6 to 189.6 um, 39.0 um wide, cells 2391 of 5172 um2 free (1127 from channels and fields), 46.2%
   floorplan: buffer A      stack 87.7 um high, 389 nets cross, M6 1026 usable of 1370 tracks (38% used), channels 7.6 and 8.4 um with 444 M2 and 333 M4 tracks
   floorplan: buffer B      stack 87.7 um high, 393 nets cross, M6 1026 usable of 1370 tracks (38% used), channels 7.6 and 8.4 um with 444 M2 and 333 M4 tracks
   floorplan: box store 0-1 stack 84.4 um high, 392 nets cross, M6 988 usable of 1319 tracks (40% used), channels 9.7 and 9.5 um with 534 M2 and 401 M4 tracks
   floorplan: box store 2-3 stack 84.4 um high, 98 nets cross, M6 988 usable of 1319 tracks (10% used), channels 9.7 and 9.5 um with 534 M2 and 401 M4 tracks
   floorplan: west  edge 105.8 um, 196 pins, M4 98 of 2205 tracks, M6 98 of 1653 tracks
   floorplan: east  edge 105.8 um, 98 pins, M4 49 of 2205 tracks, M6 49 of 1653 tracks
   floorplan: south edge 212.1 um, 123 pins, M5 62 of 4419 tracks, M7 61 of 3314 tracks

The column areas count each unit's cells, scan flip-flops included, before taps and end caps (the
placed netlist adds about 250 um2 of them over the die). The free areas count the stacks' end
channels as the plan assigns them. Buffer B's nets are those of box store banks 0 and 1 as well,
since the two columns stand back to back.

Against release 1.0
-------------------

======================================  ====================  ====================
Figure                                  Release 1.0           bvhb_compact
======================================  ====================  ====================
Die                                     228.96 x 115.56 um    212.112 x 105.84 um
Starting utilization (floorplan check)  53.0%                 62.6%
West column                             34.8 um, about 30%    21.4 um, 44.7%
Merge column                            79.6 um, about 45%    76.2 um, 54.1%
Emitter column                          39.0 um, about 48%    39.0 um, 46.2%
Nets across buffer A, placed guides     442                   358
Nets across buffer B, placed guides     199                   480
M6 tracks over a buffer stack           1,370                 1,370
Channel height beside a buffer stack    11.9 and 13.8 um      7.6 and 8.4 um
======================================  ====================  ====================

Release 1.0's column densities are estimates from the frozen block's unit areas and column widths;
its floorplan script gave no report. The floorplan check at commit d5b4e04 measures 62.6% at the
start (7,931 um2 of cells and 5,698 um2 of macros over 21,768 um2 of core) and passes 38 of 38
checks, and ``floorplan-check-compact-selftest`` refuses the same placement against the 53% target
and with box-store banks 2 and 3 moved 1.728 um into the emitter column.

Not checked
-----------

The crossings before placement place every cell at its column's middle, so they say nothing about
nets that the placer routes round a stack end. The route guides after placement count those
(runs/compact_place.rst).
