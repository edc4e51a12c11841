Release 1.3 gate
================

Release 1.3 is commit a7bfe1c. It adds revision B (32-bit CHUNKS, the revision number in STATUS[31:24]
and 700 spare cells), a functional ECO on the kit-update database, to the frozen, ECO, grade and compact
levels of release 1.2. A fresh clone of a7bfe1c beside the lock folder, whose ``build/`` was a link to an
empty folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It synthesized the netlists, the patched RTL's among them, built the frozen block to GDS, the kit-update
ECO on its database, the grade and the derivative each from synthesis to GDS with its last-violation ECO,
and revision B on the kit-update database, wrote the views of the five levels side by side, and then ran
the five sign-off configurations with ``--release``, three at a time, beside each level's own checks. It
took 78 minutes on the 15 cores, of which about 45 for the sign-off runs and own checks.

.. code-block:: text

   47 passed, 0 failed
   level frozen: SIGNOFF PASS bvhb: 30 passed; not applicable: frozen, antenna, levels, faults; 9 of 9 checks passed
   level eco: SIGNOFF PASS bvhb_eco: 31 passed; not applicable: antenna, levels, faults; 5 of 5 checks passed
   level grade: SIGNOFF PASS bvhb_1200: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level compact: SIGNOFF PASS bvhb_compact: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level revb: SIGNOFF PASS bvhb_revb: 31 passed; not applicable: antenna, levels, faults; 13 of 13 checks passed

The check ``lock`` ran and passed at every level. The five DEFs are byte for byte the released ones
(``make released-def`` in each level's lane, runs/released_defs.sha256); revision B's, rebuilt here from a
clean clone, equals the hash taken from the working build (e42e79b3). Every own check passed with its
failing case. The views of all five levels passed the view check and the SDC check at 1 ps.

==========================  ===========  ===========  ===========  ===========  ===========
Figure (sign-off)           Frozen       ECO          Grade (833)  Compact      Revision B
==========================  ===========  ===========  ===========  ===========  ===========
Setup WNS, SS               +24.0 ps     +20.5 ps     +30.5 ps     +51.8 ps     +16.4 ps
Hold WNS, FF                +9.1 ps      +12.8 ps     +13.2 ps     +10.3 ps     +12.8 ps
core_clk skew               42.3 ps      42.3 ps      19.2 ps      21.6 ps      42.4 ps
Port register skew          7.9 ps       8.0 ps       6.4 ps       6.3 ps       9.5 ps
Power, workload at TT       82.0 mW      82.1 mW      89.9 mW      82.6 mW      82.3 mW
IR drop, worse rail         1.30%        1.30%        1.43%        1.35%        1.30%
Control mutants             17 of 20     17 of 20     17 of 20     17 of 20     16 of 20
==========================  ===========  ===========  ===========  ===========  ===========

Paths through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates. At the
released levels sign-off set control mutant 96 aside by its rule; at revision B it counted 96 as a
survivor. Mutants 96, 97, 106 and 109 each have a unit test that fails on them.

First attempt, at b801716
-------------------------

The first gate started all five sign-off runs at once. The machine's 48 GB ran out three minutes in, and
the kernel killed two of them (the ECO's and revision B's, exit 137). Revision B's run had also stopped at
its bench: the lane ran sign-off before the step that makes the patched bench, so a clean clone had no
``build/revb_sources/tb/bvhb_tb.sv``. The gate was stopped. a7bfe1c limits the sign-off runs to three at
once (``SIGNOFF_AT_ONCE``) and makes the patched sources in revision B's layout step.
