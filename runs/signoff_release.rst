Release 1.0 gate
================

Release 1.0 is commit 6f22ef4. A fresh clone of that commit, whose ``build/`` was a link to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release``: synthesis, the frozen layout to GDS, the
kit-update ECO, the hand-off views of both levels, then ``signoff run signoff/bvhb.toml --release`` and
``signoff run signoff/bvhb_eco.toml --release`` side by side with each level's own checks. It took 58
minutes on 15 cores.

Result
------

.. code-block:: text

   check frozen_signoff: PASS in 1604 s
   check frozen_reset_xcheck: PASS in 1 s
   check frozen_scan_shift: PASS in 28 s
   check frozen_vt_share: PASS in 2 s
   check frozen_banned_cells: PASS in 1 s
   check frozen_floorplan: PASS in 11 s
   check frozen_loops: PASS in 16 s
   check eco_signoff: PASS in 2098 s
   check eco_checks: PASS in 27 s
   check eco_scan_shift: PASS in 24 s
   check eco_loops: PASS in 13 s
   level frozen: SIGNOFF PASS bvhb: 30 passed; not applicable: frozen, antenna, levels, faults; 7 of 7 checks passed
   level eco: SIGNOFF PASS bvhb_eco: 31 passed; not applicable: antenna, levels, faults; 4 of 4 checks passed

Both records passed (19 of 19 figures within 2% of ``runs/signoff.csv``), and both rebuilt checks held the
committed views equal to the ones the clone built. The frozen DEF and the ECO DEF of the clone were the
same, byte for byte, as those of the runs in ``signoff_w8.rst`` and ``eco_w8.rst``, so their figures
carry over unchanged.

==============================  ==================  ==================
Figure                          Frozen              ECO
==============================  ==================  ==================
Setup, functional, SS           +24.0 ps            +20.5 ps
Hold, functional, FF            +9.1 ps             +12.8 ps
Hold, functional, SS            +32.1 ps            +37.2 ps
Setup, shift, SS                +593.0 ps           +589.2 ps
Port register skew, SS          5.8 ps              5.8 ps
Static IR drop, VDD / VSS       1.13% / 1.30%       1.13% / 1.30%
Power, workload at TT           82.0 mW             82.1 mW
Latency, spread, chunk          3,101, 0, 3,613     3,101, 0, 3,613
Die area                        26,459 um2          26,459 um2
Worst loop, SS                  +71.0 ps            +66.5 ps
Worst stage output, SS          +26.6 ps            +20.8 ps
Frozen cells in place                               99.65%
Banned cells                    0                   0
Coverage, lines and branches    100%, 100%          100%, 100%
Mutants, all and control        30/30, 16/20        30/30, 16/20
==============================  ==================  ==================

The ECO's own checks: no banned cell in its netlist, 49,804 of 49,978 frozen instances in place, SLVT 0.0%,
the kit generator refusing its three bad inputs, and each check refusing its failing case. Both levels'
scan chains shifted a walking one through all 16 chains with no wrong bit and refused a copy with two
links swapped.

What was not checked
--------------------

- Paths through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates.
- Control mutants 96 and 106 survive and no port or register can show them (``signoff_w8.rst``).
