Reset mends: revision D and bvhb_512
====================================

Three faults were seen at the ports of revision D (``MERGE_WIDTH`` 8 and 4) and bvhb_512: reads of the
status snapshot while the core is held in reset after the fabric has left it, a core reset that meets
the error clear's acknowledge, and the RTL's assertions in shift mode. The mends are in
``eco/revd_fix_rtl.patch`` and their test in ``eco/revd_fix_tb.patch`` (specification, revision D,
section Status snapshot, clear and checks across resets and shift). Both levels were laid out anew and
signed off. The frozen block, the kit-update ECO, the grade, the compact derivative and revisions B
and C keep the faults. Their four-state reset check now fails and is listed in signoff/pending.

Faults before the mend
----------------------

The four-state reset check (``tests/xcheck/run.sh``) now reads STATUS, CHUNKS, LATENCY and ERRORS
after either release order. With the fabric released first it reads, three ``fab_clk`` cycles later
with the core held in reset:

=====================  ==========  ==========  ==========  ==========  =======
RTL                    STATUS      CHUNKS      LATENCY     ERRORS      Verdict
=====================  ==========  ==========  ==========  ==========  =======
rtl/ (frozen, grade,   0000_0100   0000_xxxx   0000_xxxx   0000_000x   FAIL
compact)
Revision B             0100_0100   xxxx_xxxx   0000_xxxx   0000_000x   FAIL
Revision C             0200_0100   xxxx_xxxx   0000_xxxx   0000_000x   FAIL
Revision D, unmended   0300_0100   xxxx_xxxx   0000_xxxx   0000_000x   FAIL
Revision D, mended     0300_0100   0000_0000   0000_0000   0000_0000   PASS
bvhb_512, mended       0300_0100   0000_0000   0000_0000   0000_0000   PASS
=====================  ==========  ==========  ==========  ==========  =======

The reads after the core is released (STATUS phase 9 on unmended revision D) fail the same way until
the first snapshot. With the core released first, every level passes, which is the only order the
check ran before.

``+test=reset_edges`` on the unmended RTL, in the simulator (each part alone, ``tests/revd/run.sh``
and ``tests/d512/run.sh`` keep these as failing cases):

.. code-block:: text

   power-up, core in reset: CHUNKS read xxxxxxxx, expected 00000000
   fabric reset inside a core reset, core in reset: STATUS read 03000103, expected 03000100
   fabric reset inside a core reset, core in reset: CHUNKS read 00000002, expected 00000000
   clear_pending read 1 after it had read 0, core reset 2.40 cycles after the write
   clear_pending read 0 in the cycle after the write of ERROR_CLEAR
   ERRORS read 00000002, expected 00000000
   ERROR: .../bvhb_merge_selector.sv:152: merge selector compared an empty queue entry
   after shift mode, core in reset: CHUNKS read 00000259, expected 00000000

In Verilator the power-up part passes on the unmended RTL, because the unloaded hold register starts
at 0 there; the other three parts fail. bvhb_512 fires no assertion in shift mode but fails the reads
after it. All twelve runs of each bench pass on the mended RTL in both simulators, ``reset_edges`` at
``MERGE_WIDTH`` 4 too. The existing tests of both levels pass unchanged on the mended RTL
(``tests/revd/run.sh all``, ``compare.sh all`` with 11 runs of equal ports against revision C,
``tests/d512/run.sh all``, ``compare.sh all``, the unit and mutant scripts).

Layouts
-------

Revision D was laid out once with its settings unchanged (``make revd-eco``). bvhb_512 took two
layouts. The first passed sign-off's timing but failed its clock check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 596 s
           fail slew/func/TT: 64.223 ps (at most 60), spare_east_0_dff_1/CLK; 12 of 12552 pins over

Its 94 spare flip-flops hung on the nearest ungated leaf after the tree (release 1.6's scheme), and
with most leaves behind a gate, 12 leaves carried 2 to 22 spares each on wires of up to 94.6 um; the
leaf of group east 0 had 22 spares and a 74.6 um wire. Release 1.6's layout had passed with 57.3 ps at
``spare_west_2_dff_1``, so the scheme had no margin left. The second layout gives the spares to the
tree builder, as revision D does (commit 166f237).

==================================  ==================  ==================  ==================
Figure (SS unless named)            Revision D          bvhb_512, first     bvhb_512, second
==================================  ==================  ==================  ==================
Registers after synthesis           12,947 (+1)         12,458 (+1)         12,458
Global-route overflow               0                   0                   0
Router violations                   0                   0                   0
Setup after the ECO stage           +15.5 ps            +35.3 ps            +32.0 ps
Hold at FF after the ECO stage      +12.7 ps            +12.6 ps            +10.5 ps
Spares, farthest register           14.6 um             15.3 um             15.3 um
Sign-off clock slew, worst pin      34.4 ps             64.2 ps             26.0 ps
core_clk skew, registers            15.3 ps             not measured        17.8 ps
==================================  ==================  ==================  ==================

.. image:: reset_mends_d512_units.png
   :width: 600

bvhb_512's second layout by unit (``make d512-image``, reduced to 1,000 pixels). The columns are those
of release 1.6's layout.

Sign-off
--------

``signoff run signoff/bvhb_revd.toml --record -j 5`` (signoff_revd_mends) and the same for
``signoff/bvhb_512.toml`` (signoff_d512_mends), side by side on the tree of commit 41a566f, with the
views copied into views/ first:

.. code-block:: text

   SIGNOFF PASS bvhb_revd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... power_mw=75.732 setup_slack_ns=0.021917 hold_slack_ns=0.011119 ... logic_power_mw=9.7876
   SIGNOFF PASS bvhb_512: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... power_mw=48.419 setup_slack_ns=0.043399 hold_slack_ns=0.010509 ... logic_power_mw=9.2593

The crossings check passes with the load flag named beside the hold data in the qualified crossing.
The worst setup paths at SS are inside the bitonic network in both (``u_bitonic.group[235]`` to
``stage_first[173]`` at +21.9 ps on revision D, ``stage_second[184]`` to ``run_write_data[168]`` at
+43.4 ps on bvhb_512).

==================================  =================  =================  =================  =================
Figure                              Revision D, 1.5    Revision D, now    bvhb_512, 1.6      bvhb_512, now
==================================  =================  =================  =================  =================
Setup WNS, SS                       +25.2 ps           +21.9 ps           +31.1 ps           +43.4 ps
Hold WNS, FF and SS                 +11.6, +31.2 ps    +11.1, +29.5 ps    +12.0, +37.2 ps    +10.5, +30.4 ps
core_clk skew (sign-off)            17.9 ps            17.7 ps            41.7 ps            18.9 ps
Port register skew, worst           6.6 ps             5.7 ps             20.1 ps            8.4 ps
Clock slew, worst pin               33.5 ps            34.4 ps            57.3 ps            26.0 ps
IR drop, VDD and VSS                1.12%, 1.28%       1.12%, 1.28%       1.08%, 1.20%       1.08%, 1.20%
Power, logic power (TT, workload)   75.8, 9.84 mW      75.7, 9.79 mW      48.3, 9.08 mW      48.4, 9.26 mW
Mutants, all and control            29/30, 18/20       30/30, 18/20       28/30, 19/20       29/30, 19/20
Latency, chunk period               3,101, 3,613       3,101, 3,613       1,545, 1,801       1,545, 1,801
==================================  =================  =================  =================  =================

Mutant 11 (``chunks_done[31]`` stuck at 0) is now caught by both levels' benches. The survivors are 96
and 106 on revision D and 27 and 107 on bvhb_512; each fails its unit mutant script
(``tests/unit/run_revd_mutants.sh``, ``run_d512_mutants.sh``), which sign-off's draw does not run.

The own checks of both levels pass on the new layouts: scan shift through every chain (858 or 859
flip-flops a core chain on revision D, 825 or 826 on bvhb_512, 72 on ``fab_clk``), test enables (68 and
65 gates), spares, banned cells, SLVT share (0% of 48,738 and 47,539 cells), floorplan, loops (revision
D: loops +75.1 ps or more, stage outputs +16.5 ps or more; bvhb_512: +76.6 and +52.0 ps), clock gate
enables (+221.3 and +132.8 ps), clock check, pin order and the four-state reset check in both orders.

Not met
-------

``make views-d512`` fails its own check at one arc: the view's setup of ``ing_valid`` (rise) at SS is
57.9 ps, the routed block gives 43.6 ps, 14.3 ps apart against 10 ps (typical 9.4 ps, fast 7.4 ps).
The view writer times two complex cells of ``u_key``'s input path slower than the block's timer, so the
view is pessimistic there, and the other view writer was 18.4 ps optimistic (tools/README.rst). The
miss stands as ``d512_views`` in signoff/pending, and ``make signoff`` now repeats each level's view
checks as the last check of its lane, so that it stops no other level. Revision D's views pass.

The stack's gated groups 3 to 7 of bvhb_512 spread 42.1 to 43.1 um from their centre, and stay open
(signoff/pending).

Eight-level gate
----------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 763482a, with an empty build folder,
environment and home, rebuilt all eight levels in 94 minutes and gave SIGNOFF PASS at each. The own
checks end as listed, with the five reset checks of the levels that keep the faults and bvhb_512's view
check as listed misses, and every rebuilt DEF equal to runs/released_defs.sha256 (seven DEF checks;
revision C's base layers are held by sign-off's [frozen] table):

.. code-block:: text

   100 passed, 0 failed, 6 listed misses
   level frozen: SIGNOFF PASS bvhb: 30 passed; ...; 9 of 10 checks passed, 1 listed misses
   level eco: SIGNOFF PASS bvhb_eco: 31 passed; ...; 6 of 6 checks passed
   level grade: SIGNOFF PASS bvhb_1200: 30 passed; ...; 10 of 11 checks passed, 1 listed misses
   level compact: SIGNOFF PASS bvhb_compact: 30 passed; ...; 10 of 11 checks passed, 1 listed misses
   level revb: SIGNOFF PASS bvhb_revb: 31 passed; ...; 13 of 14 checks passed, 1 listed misses
   level revc: SIGNOFF PASS bvhb_revc: 31 passed; ...; 13 of 14 checks passed, 1 listed misses
   level revd: SIGNOFF PASS bvhb_revd: 30 passed; ...; 20 of 20 checks passed
   level d512: SIGNOFF PASS bvhb_512: 30 passed; ...; 19 of 20 checks passed, 1 listed misses

The call exits with status 2, because six levels have a listed miss, so the gate is not a sign-off of
the design and no release was cut from it. The free space beside the build folder fell from 97.3 GB to
79.6 GB while the checks ran.
