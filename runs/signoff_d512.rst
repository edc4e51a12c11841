Derivative bvhb_512: sign-off
=============================

First run
---------

``signoff run signoff/bvhb_512.toml -j 5 --out build/signoff/bvhb_512`` (signoff_d512_first) judged the
derivative's first layout (commit 9d25507, runs/d512_layout.rst) with the patched RTL and bench of
``d512/design.json``, the updated kit's corners and LEF, the locked ``signoff/bvhb_512.limits.toml`` and no
[frozen] table, because the derivative is built from synthesis. Every check passed but ``record``, which
failed because runs/signoff.csv had no row of bvhb_512 yet. The run gave 9.20 mW of logic on the workload,
setup +46.3 ps at SS and hold +12.0 ps at FF.

The second layout came from the project's own checks, not from sign-off. In the first layout the spare
check found a register 26.3 um from the nearest spare group (it allows 20 um), and the spare flip-flops'
own clock leaves cost power. The second layout (commit 6d8abae, runs/d512_layout.rst) changed both, and it
is the one recorded below.

Recorded run
------------

``signoff run signoff/bvhb_512.toml --record -j 5 --out build/signoff/bvhb_512`` (signoff_d512_record) ran
on the tree of commit 7184a98, with the second layout and views/d512 committed. It gave **SIGNOFF PASS** in
about 21 minutes and wrote 19 figures into runs/signoff.csv, which commit e5a6673 holds. Its last line and
some items of ``report.json``:

.. code-block:: text

   SIGNOFF PASS bvhb_512: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals  bench_max_latency_cycles  1545 (at most 1600)
   goals  bench_chunk_cycles        1801 (at most 1850)
   goals  latency_across_runs_cycles  0 (at most 0)
   goals  logic_power_mw            9.0829 (at most 13)
   goals  die_area_um2/max          22404 (at most 24500)
   power  total     48.26 mW on the run test=workload, mode func, corner TT
   ir     drop/VSS  1.197 % (at most 3), 8.38 mV at u_buffer_a.u_sram.u_macro (28.721, 76.8)
   rtl    registers 12460 of 12460 registers' next states proved equal to the RTL

``record`` is not applicable in a run that writes the figures. The bench's 11 runs (``+test=long_run`` and
``+test=clear_completion`` among them) pass on the RTL, and ``gatesim`` passes each of them on the
synthesized and on the final netlist. ``equiv`` and ``rtl`` prove all 12,460 register next states, the
clock and edge of every register through the 65 clock gates, and the 669 macro inputs equal, with
``scan_en`` at 0. Coverage is 100% of 721 lines and 306 branches.

The logic power is the total less the macros: 48.258 - 39.175 = 9.083 mW. The macros' 39.17 mW are the
IR model's 36 mW and 3.17 mW of the macros' own Liberty power (specification, derivative bvhb_512, power).
The workload run takes 6,664 ns and 321.6 nJ.

Against revision D
------------------

==================================  ========================  ========================
Figure                              Revision D                bvhb_512
==================================  ========================  ========================
Latency of a full chunk             3,101 cycles              1,545 cycles
Chunk period, back to back          3,613 cycles              1,801 cycles
Power, workload at TT               75.8 mW                   48.3 mW
Macros (IR model and Liberty)       65.95 mW                  39.17 mW
Logic                               9.84 mW                   9.08 mW
Clock tree and gates                2.36 mW                   2.20 mW
Sequential                          4.76 mW                   4.38 mW
Combinational                       2.72 mW                   2.51 mW
SRAM macros                         12, 5,698 um2             3, 4,516.7 um2
Synthesized cells                   39,312                    38,496
Placed cells                        49,327                    47,216
Cell area                           8,249.4 um2               7,900.3 um2
Die                                 228.96 x 115.56 um        211.68 x 105.84 um
Die area                            26,458 um2                22,404 um2
Setup WNS, SS                       +25.2 ps                  +31.1 ps
Hold WNS, FF                        +11.6 ps                  +12.0 ps
Hold WNS, SS                        +31.2 ps                  +37.2 ps
core_clk skew, all registers        17.9 ps                   41.7 ps
Port register skew, SS              6.6 ps                    20.1 ps
Clock slew, worst pin               33.5 ps                   57.3 ps
IR drop, VDD and VSS                1.12%, 1.28%              1.08%, 1.20%
==================================  ========================  ========================

Revision D's figures are from signoff_revd_record. Sequential power counts the spare flip-flops, and the
clock figure the gates. The internal power is 8.39 mW, switching 3.46 mW and leakage 0.40 mW. Setup at TT
is +188.2 ps and at FF +256.3 ps, hold at TT +23.2 ps, and setup in shift mode at SS +548 ps.

The derivative's skew and clock slew are the cost of hanging the spare flip-flops on existing leaves. Its
tree draws 2.155 mW against 2.236 mW with their own leaves, but the long spare wires load 14 leaves. The
worst clock slew (57.3 ps against at most 60) is at ``spare_west_2_dff_1/CLK``. Sign-off's skew of 41.7 ps
counts the spare flip-flops, and the project's clock check (``make clock-check-d512``) gives 38.6 ps for
the registers without them, both within the 45.5 ps (5% of the period) of the limits. Sign-off's clock
arrival figures at SS are 267.9 ps on ``core_clk`` and 279.8 ps on ``fab_clk``.

Power by unit
-------------

``make power-report-d512`` splits the logic power of the sign-off run by unit, and ``make
power-report-revd`` that of revision D. Each unit includes its share of the clock-tree buffers, and the
rows of the key buffers and the box store leave out their macros.

==========================================  ==========  ==========
Unit, logic power                           Revision D  bvhb_512
==========================================  ==========  ==========
Merge insertion stages                      2.73 mW     2.67 mW
Emitter stack                               1.84 mW     1.71 mW
Clock tree root and trunk, shared           0.48 mW     0.53 mW
Merge queue A                               0.61 mW     0.50 mW
Merge queue B                               0.61 mW     0.50 mW
Merge selector, realign, reader and top     0.94 mW     0.85 mW
Key unit                                    0.35 mW     0.36 mW
Emitter fetch                               0.37 mW     0.36 mW
Buffer A                                    0.34 mW     0.33 mW
Box store                                   0.41 mW     0.31 mW
Buffer B                                    0.38 mW     0.25 mW
Bitonic unit                                0.20 mW     0.19 mW
Emitter, other                              0.13 mW     0.16 mW
Spare cells                                 0.23 mW     0.12 mW
Control, registers, synchronizers, other    0.22 mW     0.25 mW
All                                         9.84 mW     9.08 mW
==========================================  ==========  ==========

The insertion stages and the stack keep revision D's width and gating and change little. Of the 0.76 mW
saved, the merge queues give 0.21 mW, the stack and buffer B 0.13 mW each, the spare cells 0.11 mW (636
against 700, with no clock leaves of their own) and the box store 0.10 mW.

Worst paths
-----------

The worst setup path at SS is insertion stage 4 of the merge unit, from a feedback register through the
31-bit compare to the stage's output register (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_merge.g_stage[4].u_stage.feedback[2]$_DFF_P_
   Endpoint: u_merge.g_stage[4].u_stage.out_data[213]$_DFF_P_
        2    2.9176    0.0486    0.0806    0.3690 ^ u_merge.g_stage[4].u_stage.feedback[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       27   22.3890    0.0622    0.0371    0.4061 v u_merge._26754_/Y (INVx4_ASAP7_75t_L)
       30   16.4769    0.0369    0.0446    1.0103 v rebuffer4650/Y (BUFx6f_ASAP7_75t_R)
                                           1.1114   data arrival time
                                           1.1425   data required time
                                           0.0311   slack (MET)

The next four are the same kind of path in stage 3, at +40.3 to +41.6 ps. The compare decision fans out to
the record's bits twice, through the inverter of fanout 27 and the buffer of fanout 30. The flow's own
timing of the same path after detailed route gave +23.5 ps (runs/d512_layout.rst), and ``make loops-d512``
gives the stage outputs +23.5 ps or more and the loops themselves +113.7 ps or more.

The worst hold paths at FF run along scan links between the two merge queues (``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: u_merge.u_queue_b.entry[732]$_DFF_P_
   Endpoint: u_merge.u_queue_a.entry[744]$_DFF_P_
                                           0.0120   slack (MET)
   Startpoint: u_merge.u_queue_b.entry[706]$_DFF_P_
   Endpoint: u_merge.u_queue_a.entry[1186]$_DFFE_PP_
                                           0.0123   slack (MET)

The clock gates' enables start at registers, the worst with +137.6 ps at SS on
``u_merge.u_queue_a.g_entry[0].u_clock_gate.u_icg`` (``make enables-d512``, all 65 gates).

Mutants
-------

Sign-off's draw catches 28 of 30 mutants and 19 of 20 control mutants. Three survive the bench:

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Mutant
     - Change
     - Caught by
   * - 11
     - ``u_control.chunks_done[31]`` stuck at 0, since no bench run counts
       2^31 chunks
     - The clear unit test, which loads 7fff_ffff and counts a chunk into
       bit 31
   * - 27
     - ``u_emitter.u_stack.current_count[9]`` stuck at 0. Only the root of a
       full chunk sets the bit, and no port shows it.
     - The stack unit test's check of the count after the root, which must
       be 512
   * - 107
     - ``!pass_next[0]`` stuck at 1 in buffer B's read enable, an extra read
       in a pass that reads only buffer A
     - The merge unit test, which sees buffer B read in pass 1

``tests/unit/run_d512_mutants.sh`` runs each change on a copy of the derivative's patched RTL and requires
the named test to fail with its own message (``CHUNKS read 00000000, expected 80000000``, ``current subtree
after the root counts 0 leaves, expected 512`` and ``buffer B read in pass 1, which reads only buffer A``).
Sign-off's draw runs only the top-level bench, so it will still list the three.

Estimated and not checked
-------------------------

The SRAM views are typical only, so timing through the three macros, the power and the IR drop are
estimates. Glitch power is left out, since the activity comes from a run without cell delays, and the power
comes from the one workload run. The IR drop is static, with ideal supplies at the bump feed points of
``signoff/bvhb_512_bumps.toml``. The equivalence proofs hold ``scan_en`` at 0, and the scan chains are
checked by ``make scan-sim-d512`` instead. The DRC deck ran on 49 of the die's 242 windows, with the macros
as black boxes, and the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins.
The spread of the gated banks' flip-flops (runs/d512_layout.rst) was not worked on.
