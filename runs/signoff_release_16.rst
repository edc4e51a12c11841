Release 1.6 gate
================

Release 1.6 is commit 53245df. It adds the derivative bvhb_512 to the seven levels of release 1.5. One make
call on a fresh clone of 53245df beside the lock folder, with ``build/`` a link to an empty folder, rebuilt
all eight levels and gave SIGNOFF PASS at each (the first section below). An earlier gate on e5a6673 ran as
two calls side by side (the second section); its landing failed in CI on a full disk, and 53245df adds to
it only the Makefile's default flow home, CI's free-space check and run records, none of which is an input
of a level.

One call over eight levels, at 53245df
--------------------------------------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release      # clone of 53245df, 111 minutes with 15 cores

.. code-block:: text

   98 passed, 0 failed
   level frozen: SIGNOFF PASS bvhb: 30 passed; not applicable: frozen, antenna, levels, faults; 9 of 9 checks passed
   level eco: SIGNOFF PASS bvhb_eco: 31 passed; not applicable: antenna, levels, faults; 5 of 5 checks passed
   level grade: SIGNOFF PASS bvhb_1200: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level compact: SIGNOFF PASS bvhb_compact: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level revb: SIGNOFF PASS bvhb_revb: 31 passed; not applicable: antenna, levels, faults; 13 of 13 checks passed
   level revc: SIGNOFF PASS bvhb_revc: 31 passed; not applicable: antenna, levels, faults; 13 of 13 checks passed
   level revd: SIGNOFF PASS bvhb_revd: 30 passed; not applicable: frozen, antenna, levels, faults; 19 of 19 checks passed
   level d512: SIGNOFF PASS bvhb_512: 30 passed; not applicable: frozen, antenna, levels, faults; 19 of 19 checks passed

Synthesis and the layouts took 13 minutes in turn, the views of the eight levels 22 side by side, and the
sign-off runs with the own checks 76, three runs at a time with 5 cores each (17 to 29 minutes a run). Every level's released DEF check passed, so the
eight DEFs, the derivative's included, are byte for byte those of runs/released_defs.sha256. The
derivative's figures are those of signoff_d512_record: power 48.258 mW, logic power 9.0829 mW, latency
1,545 and chunk period 1,801 cycles, setup +31.1 ps and hold +12.0 ps. The build folder's file system had
77.0 GB free at the start of the checks and 59.4 GB at the lowest.

After the gate, signoff/pending gained one project row (``layout:gated_banks:bvhb_512``, the stack groups'
spread, runs/d512_bank_fences.rst), which names no check of any configuration; ``signoff run --only lock``
on each of the eight configurations accepts it.

Two calls side by side, at e5a6673
----------------------------------

Two fresh clones beside the lock folder, each with ``build/`` a link to an empty folder, ran the gate side by
side: a clone of 7184a98 the seven earlier levels, and a clone of e5a6673 the derivative. The two commits
differ only in the derivative's 19 rows of runs/signoff.csv, which its ``record`` check compares, so every
level's inputs are those of e5a6673.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS="frozen eco grade compact revb revc revd"   # clone of 7184a98, 90 minutes
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=d512                                       # clone of e5a6673, 39 minutes

.. code-block:: text

   79 passed, 0 failed
   level frozen: SIGNOFF PASS bvhb: 30 passed; not applicable: frozen, antenna, levels, faults; 9 of 9 checks passed
   level eco: SIGNOFF PASS bvhb_eco: 31 passed; not applicable: antenna, levels, faults; 5 of 5 checks passed
   level grade: SIGNOFF PASS bvhb_1200: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level compact: SIGNOFF PASS bvhb_compact: 30 passed; not applicable: frozen, antenna, levels, faults; 10 of 10 checks passed
   level revb: SIGNOFF PASS bvhb_revb: 31 passed; not applicable: antenna, levels, faults; 13 of 13 checks passed
   level revc: SIGNOFF PASS bvhb_revc: 31 passed; not applicable: antenna, levels, faults; 13 of 13 checks passed
   level revd: SIGNOFF PASS bvhb_revd: 30 passed; not applicable: frozen, antenna, levels, faults; 19 of 19 checks passed
   18 passed, 0 failed
   level d512: SIGNOFF PASS bvhb_512: 30 passed; not applicable: frozen, antenna, levels, faults; 18 of 18 checks passed

Every level gave SIGNOFF PASS with ``lock`` and ``record`` run, and every own check passed with its failing
case. The seven released DEFs are byte for byte the released ones (``make released-def`` in each lane,
and ``make start-def-revc``), so the changes of this release to shared files (the constraints' macro
derates, the synthesis script's macro list, the scan simulation's macro models) left the earlier levels
as they were. The derivative's DEF from the clean clone equals the working build's (d08ee7e2), and its
hash joins runs/released_defs.sha256 with this release, checked from now on by its lane. The derivative's
figures are those of signoff_d512_record (runs/signoff_d512.rst): logic power 9.08 mW, latency 1,545 and
chunk period 1,801 cycles.

Not run in that gate: the full ``make ci`` on a clean clone of the final commit; its derivative lane passed
on a clean clone of 188d9f8 with an empty home folder (9 checks, including the model tests). The full
``make ci`` later passed on clean clones of 6752a3f and 53245df (runs.csv, ci_16 and ci_17).
