Revision B: sign-off
====================

First run
---------

``signoff run signoff/bvhb_revb.toml -j 5 --out build/signoff/revb_1`` judged revision B's database
(``build/revb/bvhb_revb.def``, ECO record ``revb_eco.rst``) at commit d415abe, with the patched RTL and
bench of ``eco/`` and the resynthesized patched netlist as ``files.synth``. It passed 29 checks and failed
only ``record``, since runs/signoff.csv held no row of bvhb_revb yet. ``rebuilt`` was N/A, because the
views were written beside the run and committed with their entries after it (2a3140a).

The checks that this level adds over the kit-update level passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 125 s
           note: clock_tree: frozen.except allows 148 changes
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  rtl          6 of 6 items passed, 436 s
   PASS  bench        13 of 13 items passed, 914 s
   PASS  mutants      2 of 2 items passed, 1381 s

``frozen`` keeps ports, pins, pin order, outline and the clock tree against the kit-update DEF; the
148 exceptions are the 48 new registers and the 100 spare flip-flops that joined leaves. ``equiv`` proves
the layout's netlist equal to the resynthesized patched netlist, and ``rtl`` to the patched RTL, so the
patch that ``scripts/revb_patch.py`` found by random patterns is complete.

Recorded run
------------

``signoff run signoff/bvhb_revb.toml --record -j 5 --out build/signoff/revb_record`` at 2a3140a, on the
same database with the views committed, gave **SIGNOFF PASS** (30 passed; N/A: antenna, levels, faults, and record, which
wrote the 17 figures of bvhb_revb into runs/signoff.csv), in 22 minutes.

==============================  ======================  ======================
Figure                          Kit-update level        Revision B
==============================  ======================  ======================
Setup WNS, SS                   +20.5 ps                +16.4 ps
Hold WNS, FF                    +12.8 ps                +12.8 ps
Hold WNS, SS                    +37.2 ps                +37.2 ps
core_clk skew                   42.3 ps                 42.4 ps
Port register skew              8.0 ps                  9.5 ps (TT)
Synthesis cells                 44,448                  44,967
Registers                       12,898                  12,946
Cell area                       8,555.5 um2             8,684.8 um2
Wire length                     355,122 um              359,529 um
Power, workload at TT           82.1 mW                 82.3 mW
IR drop, VDD and VSS            1.13%, 1.30%            1.13%, 1.30%
Mutants, all and control        30 of 30, 17 of 20      30 of 30, 16 of 20
Coverage, lines and branches    100%, 100%              100%, 100%
Latency, chunk period           3,101, 3,613 cycles     3,101, 3,613 cycles
==============================  ======================  ======================

The kit-update level's figures are release 1.2's gate. Cell area and wire length include the 700 spare
cells, which the register count leaves out. Power and IR drop are estimates, since the SRAM macros have
typical views only.

Bench patch
-----------

Sign-off's bench, gate-level and mutant runs use ``tb/bvhb_tb.sv`` with ``eco/revb_tb.patch`` applied to a
copy. Each hunk changes only what the register change changes:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Hunk
     - Change
     - Reason
   * - @@ -29
     - ``localparam logic [7:0] REVISION = 8'd1`` beside ``ID_VALUE``
     - the number that revision B reads in STATUS[31:24]
   * - @@ -676
     - the bus monitor's STATUS check masks ``~32'hff01_010f`` and wants [31:24] equal to ``REVISION``
     - STATUS[31:24] holds the revision number on every read
   * - @@ -684
     - ``CHUNKS_OFFSET, LATENCY_OFFSET:`` becomes ``LATENCY_OFFSET:``
     - CHUNKS now uses all 32 bits; LATENCY keeps its check that [31:16] read 0
   * - @@ -1015
     - the status server expects ``{REVISION, 15'b0, core_in_reset_model, 8'b0}`` and CHUNKS
       ``32'(model_chunks)`` in place of ``% 65536``
     - STATUS[31:24] reads 1, and CHUNKS counts modulo 2^32
   * - @@ -1591
     - the reset value of STATUS in ``+test=ahb`` is ``{REVISION, 24'h0}``
     - STATUS reads 0100_0000 (hex) after reset

``tests/revb/run.sh all`` runs the nine runs of the patched bench on the patched RTL (all pass), the locked
bench on the patched RTL with ``+test=ahb`` (fails, as it must, on STATUS reads only) and the patched bench
on the released RTL with ``+test=ahb`` (fails on STATUS reads only). No bench run reaches 65,536 chunks, so
the modulo 2^32 hunk is exercised by the unit test ``tests/unit/revb_status_tb.sv`` instead.

Worst paths
-----------

.. code-block:: text

   setup SS   +16.4 ps  u_bitonic.stage_second[79] -> u_bitonic.run_write_data[32]
   setup SS   +41.2 ps  u_control.chunks_done[6] -> u_control.chunks_done[29]       (new counter bits)
   setup SS  +458.6 ps  u_regs.transfer_index[0] -> ahb_hrdata[16]                  (new read bits)
   setup SS  +523.0 ps  u_status_handshake.hold_data[43] -> destination_data[43]   (set_max_delay 909)
   hold FF    +12.8 ps  u_merge.u_selector.group_data[218] -> group_data[187]
   hold SS    +37.2 ps  u_merge.u_selector.group_data[218] -> group_data[187]

The worst setup and hold paths are unchanged logic, as at the kit-update level. The bitonic endpoint
``run_write_data[32]`` lost 8.7 ps against that level (+25.1 to +16.4 ps), not the 4.1 ps between the two
worst figures, which belong to different paths. The loss comes from the repair round after routing, which
resized ``u_bitonic._08132_``, a side load on the path, from INVx2 to INVx11 (traced in runs/revb_eco.rst,
section Bitonic run word). The port register skew rose by 1.5 ps because a new hold bit now
starts a scan chain (``hold_data[44]`` follows ``scan_in[3]``), so it counts as a port register, and its
leaf is 9.4 ps later than the mean at SS; that stays far under 5% of the period (45.5 ps).

Mutants
-------

The control survivors are 96, 97, 106 and 109, the same four as at the released levels, where sign-off
sets 96 aside. Each has a unit test that fails on it: 96 in ``tests/unit/control_tb.sv``, 97 and 109 in
``tests/unit/merge_tb.sv``, and 106 (a stack level reset to 0) in ``tests/unit/emitter_tb.sv``, added
for this release. Sign-off's draw runs only the top-level bench, so it still counts them. No mutant of the
revision B change survived.
