Revision C: sign-off
====================

First run
---------

``signoff run signoff/bvhb_revc.toml -j 5 --out build/signoff/bvhb_revc_try1`` judged revision C's database
(``build/revc/bvhb_revc.def``, ECO record ``revc_eco.rst``) at commit 0f07df2, with both revisions' patched
RTL and bench and the resynthesized revision C netlist as ``files.synth``. It passed 29 checks in 18
minutes and failed two that only wanted files: ``rebuilt``, since views/revc/ was not written yet, and
``record``, since runs/signoff.csv held no row of bvhb_revc yet.

The checks that judge the metal-only change passed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  rtl          6 of 6 items passed, 531 s
   PASS  bench        13 of 13 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 1081 s

``frozen`` compares revision C with revision B's DEF and found 0 changes in ports, pins, pin order,
outline, clock tree and base layers (every instance, fill included, in its place with its master), with 0
cells added, removed, resized or moved and 22 nets rerouted. ``equiv`` proves the layout's netlist equal
to the netlist synthesized from revision C's RTL, and ``rtl`` to that RTL, so the eight spare gates and
the 25 moved pins make exactly revision C's function. The [frozen] table was then widened to hold V6 and
M7 as well as V7 to M9, since the change's wires stay on M5 and below; ``--only frozen`` passed its 12
items (``build/signoff/revc_frozen_check``).

Recorded run
------------

``signoff run signoff/bvhb_revc.toml --record -j 5 --out build/signoff/bvhb_revc`` at commit 68779cb, on
the same database, wrote the 17 figures of bvhb_revc into runs/signoff.csv (3958fea) and passed 29 checks
in 22 minutes. ``rebuilt`` failed again, because the run started while ``make views-revc`` was still
writing the views, which were committed in 697e739 after it.

The release gate at 3046d34 (``signoff_release_14.rst``), on a clean clone, then gave **SIGNOFF PASS** for
revision C with ``--release`` (31 passed; N/A: antenna, levels, faults), with ``rebuilt`` and ``record``
passing and the rebuilt DEF equal to the working build's. Its figures are those of the table below.

==============================  ======================  ======================
Figure                          Revision B              Revision C
==============================  ======================  ======================
Setup WNS, SS                   +16.4 ps                +16.4 ps
Hold WNS, FF                    +12.8 ps                +12.8 ps
Hold WNS, SS                    +37.2 ps                +37.2 ps
Port register skew              9.5 ps (TT)             9.6 ps (TT)
core_clk skew                   42.4 ps                 42.4 ps
Cell area                       8,684.8 um2             8,684.8 um2
Power, workload at TT           82.3 mW                 82.3 mW
IR drop, VDD and VSS            1.13%, 1.30%            1.13%, 1.30%
Mutants, all and control        30 of 30, 16 of 20      30 of 30, 17 of 20
Coverage, lines and branches    100%, 100%              100%, 100%
Latency, chunk period           3,101, 3,613 cycles     3,101, 3,613 cycles
Rerouted nets, cells changed                            22, 0
==============================  ======================  ======================

Revision B's figures are release 1.3's gate. Power and IR drop are estimates, since the SRAM macros have
typical views only.

Worst paths
-----------

The worst paths are revision B's, unchanged logic:

.. code-block:: text

   setup SS   +16.4 ps  u_bitonic.stage_second[79] -> u_bitonic.run_write_data[32]
   hold FF    +12.8 ps  u_merge.u_selector.group_data[218] -> group_data[187]
   hold SS    +37.2 ps  u_merge.u_selector.group_data[218] -> group_data[187]
   out setup  +88.4 ps  u_core_reset_sync.q -> ing_ready (SS)

The paths through the eight new nets, timed by ``make revc-new-paths`` with the first run's SS and FF
parasitics, one corner a session:

=========================================  ===========  ===========  ===========  ===========
New net                                    Setup, SS    Hold, SS     Setup, FF    Hold, FF
=========================================  ===========  ===========  ===========  ===========
``revc_clear``                             +152.1 ps    +252.0 ps    +527.5 ps    +110.5 ps
``revc_neither_reset_nor_clear``           +300.9 ps    +209.8 ps    +605.0 ps    +103.3 ps
``revc_neither_reset_nor_clear_second``    +152.1 ps    +188.8 ps    +527.5 ps    +89.4 ps
``revc_clear_or_reset``                    +314.6 ps    +279.4 ps    +619.0 ps    +132.9 ps
``revc_count_enable_n``                    +262.8 ps    +237.0 ps    +589.0 ps    +99.7 ps
``revc_count_enable``                      +262.8 ps    +237.0 ps    +589.0 ps    +99.7 ps
``revc_first_n``                           +253.1 ps    +232.5 ps    +568.9 ps    +108.0 ps
``revc_first``                             +253.1 ps    +232.5 ps    +568.9 ps    +108.0 ps
=========================================  ===========  ===========  ===========  ===========

Bench patch
-----------

``eco/revc_tb.patch`` applies after revision B's bench patch and changes only what revision C changes:

- ``REVISION`` from 1 to 2. Revision B's patch already uses it in the STATUS read check, the status
  server's expected STATUS and STATUS's reset value, so this line changes all three.
- Two model variables beside ``model_chunks``: the completed-chunk count at the start of the clear window,
  and the number of chunks that completed inside the last window.
- In a core reset, the window's count restarts, since the reset zeroes CHUNKS exactly and a clear pending
  across it completes after it.
- When clear_pending reads 0 for a pending clear, the model's count becomes the chunks that completed since
  the write, each of which may or may not be counted.
- The ERROR_CLEAR write that starts a clear opens the window.
- The CHUNKS check stays exact while no completion fell inside a window, and otherwise accepts the range
  from the model's count less the uncertain chunks to the model's count.

``tests/revc/run.sh all`` passes every run of the bench list on revision C's RTL. The locked bench fails
on revision C's RTL with 20 errors, all STATUS reads of 02, and revision C's bench fails on revision B's
RTL on STATUS reads of 01 and on CHUNKS after a clear (``+test=errors``), as they must. Revision B's bench
still passes on revision B's RTL (``tests/revb/run.sh``).

Every clear of the bench's runs is written with the core idle, so no run puts a completion inside a
clear window and the range check is never reached by the bench; the unit test pins each edge. Two cases
are not modelled by the bench, and no run reaches them: a fabric reset that cancels a pending clear (the
model keeps the count and checks it exactly, where either count is allowed), and a clear written while a
chunk of one primitive is still in the core (the model counts such a chunk at its close).

Unit test
---------

``tests/unit/run_revc.sh`` runs the clear through control, handshake and registers in two states
(Verilator) and in four states: clears from counts with bits 3, 13 and 31 set and from 0x0000FFFF,
0x7FFFFFFF and 0xFFFFFFFF, a completion one cycle before, on and one cycle after the clear edge (CHUNKS 0,
1 and 1), LATENCY kept across a clear and loaded by a completion on its edge, the cleared count read 16
``fab_clk`` cycles after clear_pending reads 0, and a clear pending across a core reset. It refuses five
broken copies, each for its own message: bits 31:4 kept by the clear, the completion on the clear edge
lost, LATENCY cleared, revision number 1, and the count without its reset (four states only).

Mutants
-------

Sign-off's draw caught 30 of 30 mutants and 17 of 20 in control logic. The survivors are mutants 96
(``u_merge.u_reader.a_read_enable`` stuck at 1), 105 (the emitter stack's level reset value) and 108
(``b_read_enable``'s pass term stuck at 1). They are the read-enable and stack-level mutants that
survived at revision B as 97, 109 and 106; the numbers moved by one because revision C's control file
changes the draw. Revision B's fourth survivor, the control's ``closed`` constant, is not among them.
Each survivor is caught by a unit test that sign-off's draw does not run: the merge unit test counts
buffer reads per pass, and the emitter test reads the stack levels after reset.
