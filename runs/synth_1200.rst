Grade bvhb_1200: synthesis at 833 ps
====================================

``make synth GRADE=1200`` synthesized the RTL of release 1.0, unchanged, against the grade's flow
constraints (``constraints/bvhb_1200/bvhb_1200.sdc``, core_clk at 833 ps) at commit 41f0a6e. The
slow-corner libraries are LVT, RVT and, new for the grade, the SLVT logic libraries (AO, OA, SIMPLE,
INVBUF). No SLVT sequential library is read, and SLVT registers, latches and clock gates are barred as
well, because the updated kit bans them. Fractional drives stay barred as before.

Result
------

==============================  =================  =================
Figure                          Release 1.0 (909)  Grade (833)
==============================  =================  =================
Cells                           44,460             45,070
Registers                       12,898             12,898
Area with macros (um2)          12,490.4           12,506.8
SLVT cells                      0                  2,724 (6.0%)
Layout estimate, whole block    -14 ps             -33 ps
Worst internal path (estimate)                     +25.9 ps
Untimed endpoints               0                  0
Equivalence with the RTL        proved             proved (27 s)
==============================  =================  =================

The estimate's latest paths are the same in both builds. They run from the core reset synchronizer's
output through one or two gates to ``ing_ready``, ``node_valid`` and ``node_last`` (-32.2, -11.6 and
-11.6 ps at 833 ps). The synthesis estimate counts the port buffers and a generic tree, and these paths
met after placement in both builds, so they were left to layout.

Cells by unit
-------------

==================  =========  =========
Unit                Release    Grade
==================  =========  =========
Merge               20,345     20,880
Emitter             11,898     11,911
Bitonic network     6,539      6,588
Buffers A and B     3,074      3,072
Box store           933        934
Key                 697        710
Control, registers  396        399
Top                 578        576
==================  =========  =========

The merge unit grew by 535 cells (2.6%), in the compares and multiplexers of the insertion stages, where
the SLVT cells went.

Single-cycle loops in the estimate
----------------------------------

=====================  ============
Loop                   Slack (ps)
=====================  ============
Head selector          +417.6
Insertion stage 1      +119.4
Insertion stage 2      +84.1
Insertion stage 3      +58.0
Insertion stage 4      +82.0
Insertion stage 5      +93.1
Insertion stage 6      +60.3
Insertion stage 7      +92.6
Emitter decision       +64.6
=====================  ============

Every loop meets the period in the estimate, so no RTL change was made for the grade. The start report's
classes (``grade_1200_start.rst``) were read against the placed database instead, because the estimate
names no cells (``grade_1200_route.rst``).
