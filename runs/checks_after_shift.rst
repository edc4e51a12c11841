Checks after shift mode: revision D and bvhb_512
================================================

Revision D's RTL checks stopped simulations in which ``scan_en`` fell with both reset pins still high
and the resets followed 1 to 20 ``core_clk`` cycles later. The registers behind the clock gates that
shift mode opens keep their shifted state until the synchronized core reset clears them, and the check
blocks, qualified by reset and ``scan_en`` alone, were live again from the edge at which ``scan_en``
fell. Each check block of ``eco/revd_fix_rtl.patch`` now has a flag that is cleared while ``scan_en``
is 1 and set while its reset is asserted, and checks only while it is set (specification, revision D,
section Status snapshot, clear and checks across resets and shift). Synthesis keeps nothing of the
flags, so the layouts with the reset mends stand and were signed off again.

Test
----

``+test=reset_edges`` gained the part ``shift_exit`` (``eco/revd_fix_tb.patch``): 40 cases, each a
chunk of 400 to 470 primitives, shift mode 127 to 271 cycles after its closing beat, 600 shift cycles,
``scan_en`` lowered with both reset pins high, both resets 1 to 20 cycles later at the 10 ns clocks or
at the rated ones, and a checked chunk of 50. On the RTL before the mend the design's checks fire at
``core_clk`` edges between the fall of ``scan_en`` and the synchronized reset:

================================  ===================================  ==================================
Run of ``+part=shift_exit``       Before the mend, cases that fire     After the mend
================================  ===================================  ==================================
Revision D, simulator             1, 17, 20, 24                        passes, no check fires
Revision D, Verilator             20, 23                               passes
Revision D at width 4, simulator  1, 3, 4, 11, 15, 26, 29, 31, 35, 40  passes
Revision D at width 4, Verilator  1, 3, 4, 9, 11, 15, 19, 26, 28, 31,  passes
                                  35, 40
bvhb_512, both simulators         none                                 passes
================================  ===================================  ==================================

The messages seen were those of the merge selector (compared an empty queue entry, took an empty queue
A or B), the merge queue (popped while empty), the merge reader (returned out of step with its
request), the realign stage (gap inside a merge, merge without its first group) and the merge (pass
ended inside a merge). From ``tests/revd/run.sh all``, which keeps the failing case on a copy of the
mended RTL whose flags are never cleared:

.. code-block:: text

   ERROR: build/revd_tests/mend_undone/rtl/bvhb_merge_queue.sv:154: merge queue popped while empty
   ERROR: build/revd_tests/mend_undone/rtl/bvhb_merge_selector.sv:159: merge selector took an empty queue A
   revd: mend_undone fails as it must (39 messages of 7 checks)
   revd: mend_undone_width_four fails as it must (221 messages of 8 checks)
   revd: PASS, 12 patched runs, the mends' run at MERGE_WIDTH 4, ten failing cases and the checks of revisions B and C
   d512: PASS, 12 patched runs and 12 other checks

The part takes about 1 s in Verilator. All twelve runs in sign-off's bench took 5.0 s for revision D
and 3.3 s for bvhb_512 (signoff_revd_checks, signoff_d512_checks).

Netlists and layouts
--------------------

``make synth VARIANT=revd`` and ``VARIANT=512`` on the mended RTL wrote netlists equal byte for byte
to those of the layouts with the reset mends (``cmp`` of ``bvhb.v``), and no flag name appears in
either. ``make revd-eco`` rebuilt nothing. ``make d512-eco`` ran again from placement on the same
netlist and wrote the same DEF. Both DEFs still match ``runs/released_defs.sha256``.

.. code-block:: text

   476e2003d641aa3ceabfc8246e0a836ad7c59b90ac52ddda48f15cc7589a02b7  build/bvhb_revd/eco/bvhb_revd_eco.def
   58528586fdceb58599e21a572f3f79988466ad799a3d6aa4c1229e1f7452bb5c  build/bvhb_512/eco/bvhb_512_eco.def

Sign-off
--------

Both configurations were run in full with ``--record`` on those layouts, with the mended RTL and the
new bench of commit f79b017 (signoff_revd_checks and signoff_d512_checks). The recorded figures did
not change.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 138 s
   PASS  mutants      2 of 2 items passed, 993 s
   SIGNOFF PASS bvhb_revd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS bvhb_512: 29 passed; not applicable: frozen, antenna, levels, faults, record

==================  ===================  ===================  ===================  ===================
Figure              Revision D, mends    Revision D, checks   bvhb_512, mends      bvhb_512, checks
==================  ===================  ===================  ===================  ===================
Setup slack (SS)    +21.9 ps             +21.9 ps             +43.4 ps             +43.4 ps
Hold slack (FF)     +11.1 ps             +11.1 ps             +10.5 ps             +10.5 ps
Logic power (TT)    9.79 mW              9.79 mW              9.26 mW              9.26 mW
Mutants             30/30, 18/20         30/30, 18/20         29/30, 19/20         29/30, 19/20
Lines, branches     100%, 100%           100%, 100%           100%, 100%           100%, 100%
==================  ===================  ===================  ===================  ===================

The four-state reset check passes on both (``tests/xcheck/run.sh`` with the fabric and the core
released first), as do ``tests/revd/compare.sh`` and its self-test, ``tests/d512/compare.sh`` and its
self-test, ``tests/unit/run_revd.sh`` and ``tests/unit/run_revd_mutants.sh``.

Eight-level gate
----------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of d349cc6, with an empty build folder, took
112 minutes. It rebuilt every level and ended:

.. code-block:: text

   100 passed, 0 failed, 6 listed misses
   level revd: SIGNOFF PASS bvhb_revd: 29 passed; not applicable: lock, frozen, antenna, levels, faults; 20 of 20 checks passed
   level d512: SIGNOFF PASS bvhb_512: 29 passed; not applicable: lock, frozen, antenna, levels, faults; 19 of 20 checks passed, 1 listed misses

The other six levels gave SIGNOFF PASS as well. Every rebuilt DEF equals ``runs/released_defs.sha256``.
The listed misses are the five four-state reset checks of the earlier levels and ``d512_views``, as in
signoff/pending, so the run exits 2 and cuts no release.

Not covered
-----------

- bvhb_512 at its merge width fires no check in these cases before the mend, so its bench has no
  failing case for this part. At merge width 4, which is not built, it fires in 2 or 3 cases.
- The checks of the box store and the key buffer fired in none of the runs before the mend. They have
  the same exposure and the same flag, which no case here shows to be needed.
- The simulator and Verilator fire in different cases on the same RTL, and the firing cases move
  between the part alone and the whole run, since the chunks' contents come from the bench's shared
  random stream.
- A flag starts unknown, or at Verilator's random start value, so this mend does not cover the checks
  at time 0 under ``+verilator+rand+reset``.
- The frozen block, the kit-update ECO, the grade, the compact derivative and revisions B and C keep
  their unqualified checks.
