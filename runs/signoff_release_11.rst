Release 1.1 gate
================

Release 1.1 is commit 1e699a7. It adds the 1,200 MHz speed grade bvhb_1200 to the frozen and ECO levels of
release 1.0.1. A fresh clone of 1e699a7, whose ``build/`` was a link to an empty folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It synthesized both netlists, built the frozen block to GDS, the kit-update ECO on its database and the
grade from synthesis to GDS with its last-violation ECO, wrote the views of the three levels side by
side, and then ran the three sign-off configurations with ``--release`` side by side with each level's own
checks. It took 79 minutes on the 15 cores: 13 for the layouts, 27 for the views and 39 for the
sign-off runs and own checks.

.. code-block:: text

   21 passed, 0 failed
   level frozen: SIGNOFF PASS bvhb: 29 passed; not applicable: lock, frozen, antenna, levels, faults; 8 of 8 checks passed
   level eco: SIGNOFF PASS bvhb_eco: 30 passed; not applicable: lock, antenna, levels, faults; 5 of 5 checks passed
   level grade: SIGNOFF PASS bvhb_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults; 8 of 8 checks passed

The check ``lock`` had nothing to compare in the clone's folder; the working checkout passes it
(``signoff lock``). The frozen and ECO DEFs are byte for byte those of release 1.0 (``make released-def``),
and the grade's DEF equals that of the working build from which its figures were recorded:

.. code-block:: text

   365f35b91585782ec7dcc826c02891555979735b68a2a620868bc203268baf3a  build/bvhb/final/bvhb.def
   c51f70296b5467914efb321f5db936f6070d8fabaf48dbda3a3bc3deaa47954c  build/eco/bvhb_eco.def
   beaf64ef125dbec7e4e4330d58d5586aec6f2e3b9e8d64ce8c36d472cb699b37  build/bvhb_1200/eco/bvhb_1200_eco.def

The grade's own checks (scan shift, four-state reset, SLVT share, banned cells, floorplan, loops and pin
order, each with its failing case) all passed, and its views passed the view and SDC checks (the written
SDC within 4 ps of the block's own constraints).

==========================  ===============  ===============  ===============
Figure (sign-off)           Frozen (909)     ECO (909)        Grade (833)
==========================  ===============  ===============  ===============
Setup WNS, SS               +24.0 ps         +20.5 ps         +30.5 ps
Hold WNS, FF                +9.1 ps          +12.8 ps         +13.2 ps
core_clk skew               42.3 ps          42.3 ps          19.2 ps
Port register skew          7.9 ps           8.0 ps           6.4 ps
Power, workload at TT       82.0 mW          82.1 mW          89.9 mW
IR drop, worse rail         1.30%            1.30%            1.43%
==========================  ===============  ===============  ===============

Paths through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates.
