Release 1.4 gate
================

Release 1.4 is commit 3046d34. It adds revision C, a metal-only ECO on revision B's routed database in
which the error clear also restarts the chunk count, to the five levels of release 1.3. A fresh clone of
3046d34 beside the lock folder, whose ``build/`` was a link to an empty folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It synthesized the netlists, both patched copies among them, built the frozen block to GDS, the
kit-update ECO on its database, the grade and the derivative each from synthesis to GDS with its
last-violation ECO, revision B on the kit-update database and revision C on revision B's, wrote the views
of the six levels side by side, and then ran the six sign-off configurations with ``--release``, three at
a time, beside each level's own checks. It took 67 minutes on the 15 cores.

.. code-block:: text

   60 passed, 0 failed
   level frozen: SIGNOFF PASS bvhb: 30 passed; not applicable: frozen, antenna, levels, faults; 9 of 9 checks passed
   level eco: SIGNOFF PASS bvhb_eco: 31 passed; not applicable: antenna, levels, faults; 5 of 5 checks passed
   level grade: SIGNOFF PASS bvhb_1200: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level compact: SIGNOFF PASS bvhb_compact: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level revb: SIGNOFF PASS bvhb_revb: 31 passed; not applicable: antenna, levels, faults; 13 of 13 checks passed
   level revc: SIGNOFF PASS bvhb_revc: 31 passed; not applicable: antenna, levels, faults; 13 of 13 checks passed

The check ``lock`` ran and passed at every level, and ``record`` compared every level's figures with
runs/signoff.csv. The five released DEFs are byte for byte the released ones (``make released-def`` in each
level's lane, and ``make start-def-revc`` for revision B's as revision C's start). Revision C's DEF, rebuilt
here from a clean clone, equals the DEF of the working build (f96449ba), and its hash joins
runs/released_defs.sha256 with this release. Every own check passed with its failing case, 54 in all. The
views of all six levels passed the view check and the SDC check at 1 ps.

==========================  =========  =========  ===========  =========  ==========  ==========
Figure (sign-off)           Frozen     ECO        Grade (833)  Compact    Revision B  Revision C
==========================  =========  =========  ===========  =========  ==========  ==========
Setup WNS, SS               +24.0 ps   +20.5 ps   +30.5 ps     +51.8 ps   +16.4 ps    +16.4 ps
Hold WNS, FF                +9.1 ps    +12.8 ps   +13.2 ps     +10.3 ps   +12.8 ps    +12.8 ps
core_clk skew               42.3 ps    42.3 ps    19.2 ps      21.6 ps    42.4 ps     42.4 ps
Port register skew          7.9 ps     8.0 ps     6.4 ps       6.3 ps     9.5 ps      9.6 ps
Power, workload at TT       82.0 mW    82.1 mW    89.9 mW      82.6 mW    82.3 mW     82.3 mW
IR drop, worse rail         1.30%      1.30%      1.43%        1.35%      1.30%       1.30%
Control mutants             17 of 20   17 of 20   17 of 20     17 of 20   16 of 20    17 of 20
==========================  =========  =========  ===========  =========  ==========  ==========

Paths through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates. At revision C
the control mutants 96, 105 and 108 survive sign-off's draw; each has a unit test that fails on it. The
project's clock check (``make clock-check-revc``), which leaves the spare flip-flops out, reads 41.7 ps of
core_clk skew at SS on both revisions, against sign-off's 42.4 ps over all registers.

Revision C's lane in this gate:

.. code-block:: text

   PASS  revc_signoff, revc_reset_xcheck, revc_unit, revc_bench, revc_scan_shift, revc_spares,
         revc_banned_cells, revc_vt_share, revc_loops, revc_clock, revc_pin_order, revc_layers,
         revc_start_def
   spares-check: PASS, 14 checks, 700 spares in 50 groups, flop clocks leaf, 8 used
   scan-sim: PASS, 16 chains of 72 to 859 flops (core_clk chains 11 of 858, 4 of 859, spread 1)
   loops-revc: PASS, every loop and stage output of revision C at 0 ps or more at the slow corner, the worst at 25.4 ps
   vt-share: PASS, SLVT is 0.0% of 50975 design cells without 700 spares, limit 35%
   pin-order: PASS, 417 pins as in views/frozen/bvhb_pins.csv
   released-def: PASS, build/revb/bvhb_revb.def is the released one
