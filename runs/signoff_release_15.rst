Release 1.5 gate
================

Release 1.5 is commit 3f3957e. It adds revision D, revision C's function built anew from synthesis with its
clock gated for power in the released outline with the released pins, to the six levels of release 1.4. A
fresh clone of 3f3957e beside the lock folder, whose ``build/`` was a link to an empty folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It synthesized the netlists, the three patched copies among them, built the frozen block to GDS, the
kit-update ECO on its database, the grade, the derivative and revision D each from synthesis to GDS with
its last-violation ECO, revision B on the kit-update database and revision C on revision B's, wrote the
views of the seven levels side by side, and then ran the seven sign-off configurations with ``--release``,
three at a time, beside each level's own checks. It took 102 minutes on the 15 cores (layouts 11, views
19, sign-off lanes 72).

.. code-block:: text

   77 passed, 0 failed
   level frozen: SIGNOFF PASS bvhb: 30 passed; not applicable: frozen, antenna, levels, faults; 9 of 9 checks passed
   level eco: SIGNOFF PASS bvhb_eco: 31 passed; not applicable: antenna, levels, faults; 5 of 5 checks passed
   level grade: SIGNOFF PASS bvhb_1200: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level compact: SIGNOFF PASS bvhb_compact: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level revb: SIGNOFF PASS bvhb_revb: 31 passed; not applicable: antenna, levels, faults; 13 of 13 checks passed
   level revc: SIGNOFF PASS bvhb_revc: 31 passed; not applicable: antenna, levels, faults; 13 of 13 checks passed
   level revd: SIGNOFF PASS bvhb_revd: 30 passed; not applicable: frozen, antenna, levels, faults; 17 of 17 checks passed

The check ``lock`` ran and passed at every level, and ``record`` compared every level's figures with
runs/signoff.csv. The six released DEFs are byte for byte the released ones (``make released-def`` in each
level's lane, and ``make start-def-revc`` for revision B's as revision C's start). Revision D's DEF, rebuilt
here from a clean clone, equals the DEF of the working build (82701629), and its hash joins
runs/released_defs.sha256 with this release. Every own check passed with its failing case, 70 in all
besides the seven sign-off runs. Revision D's two goals hold: ``logic_power_mw`` 9.84 against at most 13.0
and ``latency_as_revision_c_cycles`` 3,101 exactly. The views of all seven levels passed the view check and
the SDC check at 1 ps.

==========================  =========  =========  ===========  =========  ==========  ==========  ==========
Figure (sign-off)           Frozen     ECO        Grade (833)  Compact    Revision B  Revision C  Revision D
==========================  =========  =========  ===========  =========  ==========  ==========  ==========
Setup WNS, SS               +24.0 ps   +20.5 ps   +30.5 ps     +51.8 ps   +16.4 ps    +16.4 ps    +25.2 ps
Hold WNS, FF                +9.1 ps    +12.8 ps   +13.2 ps     +10.3 ps   +12.8 ps    +12.8 ps    +11.6 ps
core_clk skew               42.3 ps    42.3 ps    19.2 ps      21.6 ps    42.4 ps     42.4 ps     17.9 ps
Port register skew          7.9 ps     8.0 ps     6.4 ps       6.3 ps     9.5 ps      9.6 ps      6.6 ps
Power, workload at TT       82.0 mW    82.1 mW    89.9 mW      82.6 mW    82.3 mW     82.3 mW     75.8 mW
Logic power (less macros)   16.02 mW   16.17 mW   17.55 mW     16.65 mW   16.34 mW    16.34 mW    9.84 mW
IR drop, worst rail         1.30%      1.30%      1.43%        1.35%      1.30%       1.30%       1.28%
==========================  =========  =========  ===========  =========  ==========  ==========  ==========

The figures of the first six levels are those of release 1.4. Power and IR drop rest on typical-only SRAM
views and are estimates.

CI on a clean clone of a4a6c3c, with an empty HOME, passed 40 of 40 checks in about 8 minutes, with the
two new revision D lanes (patched copies, synthesis with the clock gates, placement and early sign-off;
the port comparison's short runs with its self-test, the gated stack's unit test and the mutant unit
tests).
