Release 1.2 gate
================

Release 1.2 is commit db98a5e. It adds the compact derivative bvhb_compact (212.112 x 105.84 um,
22,450 um2) to the frozen, ECO and grade levels of release 1.1. A fresh clone of db98a5e beside the
lock folder, whose ``build/`` was a link to an empty folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It synthesized the netlists, built the frozen block to GDS, the kit-update ECO on its database, and the
grade and the derivative each from synthesis to GDS with its last-violation ECO, wrote the views of the
four levels side by side, and then ran the four sign-off configurations with ``--release`` side by side
with each level's own checks. It took 40 minutes on the 15 cores: 6 for the layouts, 10 for the views
and 24 for the sign-off runs and own checks.

.. code-block:: text

   34 passed, 0 failed
   level frozen: SIGNOFF PASS bvhb: 30 passed; not applicable: frozen, antenna, levels, faults; 9 of 9 checks passed
   level eco: SIGNOFF PASS bvhb_eco: 31 passed; not applicable: antenna, levels, faults; 5 of 5 checks passed
   level grade: SIGNOFF PASS bvhb_1200: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level compact: SIGNOFF PASS bvhb_compact: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed

The check ``lock`` ran and passed at every level, since the clone sat beside the lock folder. The four
DEFs are byte for byte the released ones (``make released-def`` in each level's lane,
runs/released_defs.sha256):

.. code-block:: text

   365f35b91585782ec7dcc826c02891555979735b68a2a620868bc203268baf3a  build/bvhb/final/bvhb.def
   c51f70296b5467914efb321f5db936f6070d8fabaf48dbda3a3bc3deaa47954c  build/eco/bvhb_eco.def
   beaf64ef125dbec7e4e4330d58d5586aec6f2e3b9e8d64ce8c36d472cb699b37  build/bvhb_1200/eco/bvhb_1200_eco.def
   4b12ca1165d3fb5dcf3f241f7f6436ec0b4d4a717c7c76681804712992a80e1d  build/bvhb_compact/eco/bvhb_compact_eco.def

Every own check passed with its failing case, including the new clock check (core_clk skew over all
registers and port-register skew within 5% of the period, insertion delay reported) at the frozen, grade
and compact levels. The views of all four levels passed the view check and the SDC check at 1 ps.

==========================  ===============  ===============  ===============  ===============
Figure (sign-off)           Frozen (909)     ECO (909)        Grade (833)      Compact (909)
==========================  ===============  ===============  ===============  ===============
Setup WNS, SS               +24.0 ps         +20.5 ps         +30.5 ps         +51.8 ps
Hold WNS, FF                +9.1 ps          +12.8 ps         +13.2 ps         +10.3 ps
core_clk skew               42.3 ps          42.3 ps          19.2 ps          21.6 ps
Port register skew          7.9 ps           8.0 ps           6.4 ps           6.3 ps
Placed cells                49,966           50,594           53,714           51,586
Power, workload at TT       82.0 mW          82.1 mW          89.9 mW          82.6 mW
IR drop, worse rail         1.30%            1.30%            1.43%            1.35%
Control mutants             17 of 20         17 of 20         17 of 20         17 of 20
==========================  ===============  ===============  ===============  ===============

Paths through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates. At every
level sign-off set control mutant 96 aside by its rule and drew another; mutants 97, 106 and 109
survive, as in release 1.0.

First attempt, at 5c4325e
-------------------------

The same command on a clean clone of 5c4325e (41 minutes) gave SIGNOFF PASS for the frozen, ECO and
grade levels, and failed the derivative only on ``record``: runs/signoff.csv had no row of bvhb_compact,
because the rows of the interrupted second run (``signoff_compact.rst``) had not been committed.
``signoff run signoff/bvhb_compact.toml --record`` on that clone's database then passed and wrote the
rows (6054ee1), and the derivative's DEF hash, equal in both clones, joined the released hashes (db98a5e).
