Release 1.0.1 gate
==================

Release 1.0.1 is commit b900613. It corrects the hand-off of release 1.0 (commit 6f22ef4): the views'
SDC files stand alone, and the README gives sign-off's skew figures. The layouts of both levels and
their figures are those of release 1.0.

A fresh clone of b900613, whose ``build/`` was a link to an empty folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS="frozen eco"

It synthesized the RTL, built the frozen block to GDS and the kit-update ECO on its database, wrote the
views of both levels side by side, and then ran ``signoff run signoff/bvhb.toml --release`` and
``signoff run signoff/bvhb_eco.toml --release`` side by side with each level's own checks. It took 78
minutes on the 15 cores, which the grade's own runs shared for most of that time. The grade was left
out, since it is not part of release 1.0.1.

.. code-block:: text

   13 passed, 0 failed
   level frozen: SIGNOFF PASS bvhb: 29 passed; not applicable: lock, frozen, antenna, levels, faults; 8 of 8 checks passed
   level eco: SIGNOFF PASS bvhb_eco: 30 passed; not applicable: lock, antenna, levels, faults; 5 of 5 checks passed

The check ``lock`` had nothing to compare in the clone's folder ("there is no ../shared/lock"); the
working checkout passes it (``signoff lock``).

Both DEFs are byte for byte those of release 1.0 (``make released-def`` in the gate, against
``runs/release_1.0_defs.sha256``):

.. code-block:: text

   365f35b91585782ec7dcc826c02891555979735b68a2a620868bc203268baf3a  build/bvhb/final/bvhb.def
   c51f70296b5467914efb321f5db936f6070d8fabaf48dbda3a3bc3deaa47954c  build/eco/bvhb_eco.def

The views of both levels were rebuilt, and the committed LEF, Liberty and pin order equal them. The new
SDC check passed at both levels:

.. code-block:: text

   views-sdc-check: PASS, 2 SDC files stand alone and agree with the block within 1.0 ps (24 figures)
   views-sdc-check-selftest: PASS, copies of the block's own constraints refused with 'runs source (source /opt/signoff/sdc.tcl)'
   views-sdc-check-selftest: PASS, written func constraints without reference registers refused with 'ps apart, more than'

==========================  ===============  ===============
Figure (sign-off)           Frozen           ECO
==========================  ===============  ===============
Setup WNS, SS               +24.0 ps         +20.5 ps
Hold WNS, FF                +9.1 ps          +12.8 ps
core_clk skew               42.3 ps          42.3 ps
Port register skew          7.9 ps           8.0 ps
Power, workload at TT       82.0 mW          82.1 mW
IR drop, worse rail         1.30%            1.30%
==========================  ===============  ===============

Every figure equals release 1.0's. The control mutants came to 17 of 20 at both levels, against 16 of
20 in release 1.0, because the installed sign-off (1.6d) sets mutant 96 aside by its own rule and draws
another; 97, 106 and 109 survive as before. Paths through the SRAMs, power and IR drop rest on
typical-only SRAM views and are estimates.
