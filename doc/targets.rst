Make targets by level
=====================

The Makefile builds and checks every level of the block from this checkout
and the installed tools. A layout stage is redone when the content of its
inputs changes, and each level keeps its own build folder under ``build/``,
which may be a link to a cache folder. A target that serves several levels
takes the level as a variable, ``GRADE=1200`` for the speed grade and
``VARIANT=compact``, ``revb``, ``revc``, ``revd`` or ``512`` for the
others. The team's tools, their versions and the step that each runs are named in
``tools/README.rst``.

CI and sign-off
---------------

``make ci`` is the test command that CI runs on every landing. It runs the
model tests, the unit tests, the merge-width elaboration check, sign-off's
function group (lock, design, bench, coverage, mutants), the four-state reset
check (with either reset released first and the four snapshot registers read
after it), synthesis, the banned-cell and Vt counts, placement, the floorplan
check and its failing case, early sign-off on the placed DEF, the scan shift
simulation and the equivalence proof of the placed netlist. A fourth lane
synthesizes and places the grade and runs its banned-cell count and early
sign-off, and a fifth does the same for the compact derivative with its
floorplan check and that check's failing cases. A sixth applies the revision B
patches to copies of ``rtl/`` and ``tb/`` and runs the patched testbench's
short runs and the unit test of the 32-bit count, and a seventh does the same
with both revisions' patches for revision C, with the unit test of the clear.
An eighth applies all three revisions' patches for revision D, synthesizes it
with its clock gates, places it and runs its banned-cell count and early
sign-off, and a ninth runs the port comparison of revisions C and D on short
runs with its failing case, the unit test of the gated stack and the unit
tests of the surviving mutants. A tenth lane applies revision D's patches and
the derivative's, runs the derivative's testbench and its node comparison with
revision D on short runs, with the comparison's failing cases, synthesizes and
places the derivative, and runs its floorplan check with the failing cases and
early sign-off. It ends with a line that counts passed and failed checks, and
listed misses. A check named by a key without a colon in ``signoff/pending``
is a listed miss: it is run and printed with its row's reason, and does not
fail the run while it fails, but fails the run once it passes, so that its row
is removed. The four-state reset check of the frozen block, the grade, the
compact derivative and revisions B and C is listed there, since those levels
keep the status snapshot fault that revision D mends.
Before any lane starts it checks the free space beside ``build/``: with less
than ``CI_MIN_FREE_GB`` (15 GB) it runs nothing and fails with one line
(``make ci CI_MIN_FREE_GB=100000`` shows that case). A clean-clone run fills
about 7 GB; a run on a disk with 5.1 GB free failed in several lanes at once
with 'No space left on device'. The summary gives the lowest free space seen
while the lanes ran.

``make signoff`` rebuilds every level from a clean checkout: the frozen block
to GDS, the kit-update ECO on its database, the grade and the compact
derivative each from synthesis to GDS with its last-violation ECO, revision B
on the kit-update database, revision C on revision B's, revision D and the
derivative bvhb_512 each from synthesis to GDS with its last-violation ECO,
and the hand-off views of each. It then runs the eight sign-off
configurations and each level's own checks, three sign-off runs at a time,
and ends with one line per level. The checks of the views are repeated as the
last check of each level (``LEVEL_views``), so a failing view check stands as
a check of its level and the other levels go on. ``SIGNOFF_LEVELS`` names a part of the
levels (``frozen eco grade compact revb revc revd d512``, in that order, so
d512 is the eighth), and ``SIGNOFF_FLAGS=--release`` makes each run the
release gate.

``make released-def`` compares a level's released DEF with the hash of its
release (``runs/released_defs.sha256``).

Frozen block
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make synth``, ``make place``, ``make cts``, ``make grt``,
       ``make route``, ``make final``
     - Layout stages of the frozen block
   * - ``make views``
     - Hand-off views in ``build/views/frozen/``: GDS, netlist, SPEF,
       Liberty and self-contained SDC of each mode at SS, TT and FF, LEF
       abstract, pin order
   * - ``make loops``
     - Slack of every single-cycle loop and insertion-stage output
   * - ``make paths``
     - The ten worst setup and hold endpoints of the routed block
   * - ``make floorplan-check``, ``make scan-sim``, ``make vt-share``,
       ``make banned-cells``, ``make equivalence``
     - The project's own checks of the frozen block, and of the grade with
       ``GRADE=1200`` or the compact derivative with ``VARIANT=compact``
   * - ``make unit-image``
     - The README's picture of the routed block, cells coloured by unit

Kit-update ECO
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make eco-kit``
     - The updated kit from the installed platform, with +10% capacitance on
       M1 to M5 and the banned list, in ``build/eco/kit/``
   * - ``make eco``
     - The kit-update ECO on the frozen routed database, to ``build/eco/``
       (DEF, GDS, netlist, report)
   * - ``make views-eco``
     - Hand-off views of the ECO level in ``build/views/eco/``
   * - ``make loops-eco``
     - Slack of every single-cycle loop and insertion-stage output at the new
       capacitance
   * - ``make eco-check``
     - No banned cell, at least 90% of frozen instances in place, and the
       SLVT share, each with its failing case

Speed grade bvhb_1200
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make synth GRADE=1200`` ... ``make final GRADE=1200``
     - Layout stages of the grade in ``build/bvhb_1200/``, on the updated kit
       with SLVT logic cells
   * - ``make grade-eco``
     - The grade to GDS, then the ECO stage on its routed database for the
       last violations, to ``build/bvhb_1200/eco/``
   * - ``make views-grade``
     - Hand-off views of the grade in ``build/views/g1200/``
   * - ``make grade-start``, ``make grade-classes GRADE=1200``
     - Failing endpoints by path class at 833 ps, on the released ECO
       database and on the grade's placed, routed and ECO databases
   * - ``make pin-order GRADE=1200 PIN_ORDER_DEF=...``
     - A level's pins against release 1.0's order
       (``views/frozen/bvhb_pins.csv``)

The frozen block's own checks run on the grade with ``GRADE=1200``.

Compact derivative bvhb_compact
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make synth VARIANT=compact`` ... ``make final VARIANT=compact``
     - Layout stages of the compact derivative in ``build/bvhb_compact/``, on
       the updated kit
   * - ``make compact-eco``
     - The derivative to GDS, then the ECO stage on its routed database for
       the last violations, to ``build/bvhb_compact/eco/``
   * - ``make views-compact``
     - Hand-off views of the derivative in ``build/views/compact/``
   * - ``make floorplan-check-compact-selftest VARIANT=compact``
     - The derivative's floorplan check refusing a 53% start target and a
       narrowed emitter column
   * - ``make pin-order-scaled VARIANT=compact PIN_ORDER_DEF=...``,
       ``make pin-order-scaled-selftest``
     - The derivative's pins against release 1.0's order, positions scaled
       with each edge, and the check's failing cases
   * - ``make compact-classes VARIANT=compact``
     - The derivative's endpoints by path class, placed, routed and after its
       ECO

The frozen block's own checks run on the compact derivative with
``VARIANT=compact``.

Revision B
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make revb-sources``
     - Copies of ``rtl/`` and ``tb/`` with the revision B patches of
       ``eco/``, in ``build/revb_sources/``
   * - ``make synth VARIANT=revb``, ``make revb-patch``
     - Synthesis of the patched RTL with the block's settings, and the cones
       whose function differs from the released netlist's
   * - ``make revb``
     - Revision B: the patch, new flip-flops, scan rebalancing and spare cells
       on the kit-update database, routed incrementally, to ``build/revb/``
   * - ``make views-revb``, ``make revb-image``
     - Revision B's hand-off views, and the picture of its added, spare and
       resized cells
   * - ``make scan-sim-revb``, ``make spares-check``,
       ``make frozen-locations-revb``, ``make loops-revb``,
       ``make clock-check-revb``, ``make pin-order-revb``,
       ``make vt-share-revb``, ``make banned-cells-revb``
     - Revision B's own checks, each with its failing case
   * - ``tests/revb/run.sh``, ``tests/unit/run_revb.sh``
     - The patched testbench on the patched RTL, and the unit test of the
       count through the snapshot to the AHB read

Revision C
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make revc-sources``, ``make synth VARIANT=revc``
     - Copies of ``rtl/`` and ``tb/`` with both revisions' patches, in
       ``build/revc_sources/``, and their synthesis with the block's settings
   * - ``make revc-plan``, ``make revc-plan-selftest``
     - Revision C's gate list from a trace of each counter bit's cone in
       revision B's routed netlist, evaluated against revision C's function
       before any wire is drawn, and three wrong plans refused
   * - ``make revc``
     - Revision C, the metal-only change on revision B's database (spares
       rewired, pins moved, changed nets routed, no cell changed), to
       ``build/revc/``, with the table of changed layers
   * - ``make views-revc``, ``make revc-image``, ``make revc-new-paths``
     - Revision C's hand-off views, the picture of its used spares and changed
       nets, and the slack of its new paths with sign-off's parasitics
   * - ``make scan-sim-revc``, ``make spares-check-revc``,
       ``make loops-revc``, ``make clock-check-revc``,
       ``make pin-order-revc``, ``make vt-share-revc``,
       ``make banned-cells-revc``, ``make revc-layers-selftest``,
       ``make start-def-revc``
     - Revision C's own checks, each with its failing case where it is new
   * - ``tests/revc/run.sh``, ``tests/unit/run_revc.sh``
     - The revision C testbench on revision C's RTL with its failing cases,
       and the unit test of the clear

Revision D
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make revd-sources``, ``make synth VARIANT=revd``
     - Copies of ``rtl/`` and ``tb/`` with all three revisions' patches, in
       ``build/revd_sources/``, and their synthesis with the block's settings
       and the instantiated clock gates
   * - ``make synth VARIANT=revd`` ... ``make final VARIANT=revd``,
       ``make revd-eco``
     - Revision D's layout stages in ``build/bvhb_revd/`` on the updated kit
       with the frozen floorplan and spares after global placement, then the
       ECO stage for the last violations, to ``build/bvhb_revd/eco/``
   * - ``make views-revd``, ``make revd-image``, ``make gated-banks``,
       ``make power-report-revd``
     - Revision D's hand-off views, the picture of flip-flops by clock gate,
       each gate's flip-flops, duty and saving against revision C, and
       sign-off's power by kind and by unit
   * - ``make test-enables-revd``, ``make enables-revd``,
       ``make loops-revd``, ``make scan-sim-revd``,
       ``make spares-check-revd``, ``make clock-check-revd``,
       ``make pin-order-revd``, ``make floorplan-check-revd``,
       ``make vt-share-revd``, ``make banned-cells-revd``
     - Revision D's own checks, each with its failing case where it is new
   * - ``tests/revd/run.sh``, ``tests/revd/compare.sh``,
       ``tests/unit/run_revd.sh``, ``tests/unit/run_revd_mutants.sh``
     - The revision D testbench with its failing cases and the revision B and
       C testbenches, the port comparison of revisions C and D cycle for cycle
       with its self-test, the unit test of the gated stack, and the unit
       tests that catch the three mutants surviving sign-off's testbench

Derivative bvhb_512
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make d512-rtl``, ``make d512-sources``
     - Copies of ``rtl/`` (and, for ``d512-sources``, of ``tb/``) with
       revision D's patches and then those of ``d512/``, in
       ``build/d512_sources/``
   * - ``make synth VARIANT=512``, ``make place VARIANT=512``,
       ``make grt VARIANT=512``, ``make final VARIANT=512``
     - Layout stages of the derivative in ``build/bvhb_512/``, on the updated
       kit with its own outline, macros and stacked buffer column
   * - ``make d512-eco``
     - The derivative to GDS, then the ECO stage on its routed database for
       the last violations, to ``build/bvhb_512/eco/``
   * - ``make views-d512``, ``make d512-image``
     - Hand-off views of the derivative in ``build/views/d512/``, and the
       pictures by unit and of the M4, M5 and M6 congestion at the buffer
       column
   * - ``make equivalence VARIANT=512``
     - The synthesized netlist proved equal to the derivative's RTL
   * - ``make floorplan-check-d512``,
       ``make floorplan-check-d512-selftest``
     - The placed floorplan against its outline, 53% start, stacked buffers,
       escape channels, M4 tracks, scan and pins, and three failing cases
       (settings at 55%, a cell in an escape channel, buffer B off the M4
       tracks)
   * - ``make test-enables-d512``, ``make banned-cells-d512``,
       ``make vt-share-d512``, ``make pin-order-d512``,
       ``make spares-check-d512``, ``make scan-sim-d512``,
       ``make clock-check-d512``
     - The derivative's own checks on its routed database: the test enable
       of every clock gate, banned cells, SLVT share, pin order with
       positions scaled to the new edges, spare groups and their clocks,
       scan shift through every chain, and skew without the spare flip-flops
   * - ``make loops-d512``, ``make loops-d512-selftest``,
       ``make enables-d512``, ``make enables-d512-selftest``
     - Slack of every single-cycle loop and insertion-stage output, and of
       every clock gate enable, at SS, each with its failing case
   * - ``make power-report-d512``
     - Sign-off's power of the derivative by kind and by unit
   * - ``tests/d512/run.sh [all]``
     - The derivative's testbench on its patched RTL, short runs or every
       run of the sign-off bench, with its failing cases
   * - ``tests/d512/compare.sh [all|selftest]``
     - The derivative's node stream against revision D's on the same chunks,
       field for field, on short runs, on every run, or on its failing cases
   * - ``tests/unit/run_d512.sh``, ``tests/unit/run_d512_mutants.sh``
     - The merge and gated stack unit tests on the derivative's sizes, and
       the unit tests that catch the three mutants surviving sign-off's
       testbench
   * - ``python3 scripts/bank_spread.py DEF``
     - Report of each clock gate's flip-flops: farthest and mean distance
       from their centre, the gate's distance from it, and in a routed DEF
       the routed wire of the clock nets and below the stack's group gates
   * - ``flow/trial_bank_fences.tcl``
     - Trial hook, sourced by no level, that fences the stack's gated groups
       before global placement; runs/d512_bank_fences.rst gives the three
       trials, their command lines and why none was adopted

The level ``d512`` of ``make signoff`` builds the derivative with ``make
d512-eco`` and its views, then runs ``signoff/bvhb_512.toml``, the four-state
reset check on the derivative's RTL and every check and script above but the
equivalence target and the pictures.

Committed views
---------------

The LEF, Liberty and pin order of every level are committed in
``views/frozen/``, ``views/eco/``, ``views/g1200/``, ``views/compact/``,
``views/revb/``, ``views/revc/``, ``views/revd/`` and ``views/d512/``, and
each sign-off
configuration holds them to the rebuilt ones. After a change to a level's
layout, run its views target and copy the files into its folder.
