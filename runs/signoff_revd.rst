Revision D: sign-off
====================

First run
---------

``signoff run signoff/bvhb_revd.toml -j 5 --out build/signoff/bvhb_revd`` (signoff_revd_first) judged revision
D's first layout, with the patched RTL and bench of ``eco/revd_design.json``, the updated kit's corners
and LEF, and no [frozen] table, since every mask changes. It passed 27 checks. ``rebuilt`` failed because
views/revd/ did not exist yet and ``record`` because runs/signoff.csv had no row of bvhb_revd. ``rtl``
stopped in its RTL reader:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 179 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The stack and fetch entries were elements of one array written from several gated blocks, which the
reader takes for a memory with write ports on several clocks. Each entry is now a register of its own
block that drives the array as a wire (runs/synth_revd.rst). The same run already gave 9.94 mW of logic,
setup +27.1 ps and hold +12.0 ps.

Recorded run
------------

``signoff run signoff/bvhb_revd.toml --record -j 5 --out build/signoff/bvhb_revd`` (signoff_revd_record) at
commit cd4c544, on the layout of runs/revd_layout.rst with views/revd committed, gave **SIGNOFF PASS** in 20
minutes (29 passed; not applicable: frozen, antenna, levels, faults, record) and wrote 19 figures into
runs/signoff.csv.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 113 s
   PASS  rtl          6 of 6 items passed, 415 s
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   figures: ... power_mw=75.789 period_ns=0.909 setup_slack_ns=0.025197 hold_slack_ns=0.011567 ...
            latency_as_revision_c_cycles=3101 logic_power_mw=9.8377
   SIGNOFF PASS bvhb_revd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Both goals of the locked limits hold: ``logic_power_mw`` = 75.789 - 65.951 = 9.838 mW against at most
13.0, and ``latency_as_revision_c_cycles`` = 3,101 exactly. ``equiv`` and ``gatesim`` run through all 68
gates in the netlist, ``rtl`` proves the layout's netlist equal to revision D's RTL, and the bench's 11
runs (``+test=long_run`` of 64 chunks and ``+test=clear_completion`` among them) pass on the RTL and on
the synthesized and final netlists.

Before and after
----------------

==============================  ======================  ======================
Figure                          Revision C              Revision D
==============================  ======================  ======================
Logic power, workload at TT     16.34 mW                9.84 mW
Clock tree and gates            3.82 mW                 2.36 mW
Sequential                      9.24 mW                 4.76 mW
Combinational                   3.27 mW                 2.72 mW
Clock gates                     9                       68
Flip-flops behind a gate        11,157                  12,812
Setup WNS, SS                   +16.4 ps                +25.2 ps
Hold WNS, FF                    +12.8 ps                +11.6 ps
Hold WNS, SS                    +37.2 ps                +31.2 ps
core_clk skew                   42.4 ps                 17.9 ps
Port register skew              9.6 ps                  6.6 ps
Placed cells                    51,675                  49,327
Cell area                       8,684.8 um2             8,249.4 um2
IR drop, worst rail             1.30%                   1.28%
Mutants, all and control        30 of 30, 17 of 20      29 of 30, 18 of 20
Coverage, lines and branches    100%, 100%              100%, 100%
Latency, chunk period           3,101, 3,613 cycles     3,101, 3,613 cycles
==============================  ======================  ======================

Revision C's figures are release 1.4's gate (signoff_release_14). Sequential power counts the spare
flip-flops, and the clock figure the gates. Power and IR drop rest on typical-only SRAM views and are
estimates. The flip-flops save 4.55 mW and the clock tree 1.50 mW, although revision D's tree has 614
buffers and inverters against 463 and clocks the 100 spare flip-flops on their own leaves (0.26 mW of the
tree). The other logic saves 0.56 mW, mostly the enable multiplexers that the gates replace.

Banks
-----

``make gated-banks`` (``scripts/gated_banks.py``) gives each gate its flip-flops, its duty on the workload
(the toggle rate of its gated clock over that of its input clock in sign-off's activity) and the power of
its flip-flops with their share of the clock tree in each revision, revision C's flip-flops found by name.
The banks by kind:

============================================  =====  ==========  ===========  ===========  ======
Bank                                          Gates  Flip-flops  Revision C   Revision D   Saving
============================================  =====  ==========  ===========  ===========  ======
Stack groups 0 to 7                               8       2,635      3.03 mW      0.91 mW   +2.12
Key buffers, request and read data                4         992      2.09 mW      0.51 mW   +1.58
Fetch slots, queue entries, pair                 19       1,041      1.12 mW      0.22 mW   +0.90
Merge queue entries                              10       2,490      1.53 mW      0.98 mW   +0.55
Key unit beat and key registers                   2         256      0.57 mW      0.15 mW   +0.42
Box store write stage, bank and read data         3         251      0.53 mW      0.20 mW   +0.34
Bitonic beats and stages                          7       1,002      0.33 mW      0.13 mW   +0.20
Status snapshot and control counters              4         156      0.26 mW      0.10 mW   +0.16
Realign drained records                           1         217      0.16 mW      0.03 mW   +0.12
Stack node register                               1          96      0.12 mW      0.08 mW   +0.04
Phase gates, own flip-flops                       3       3,676      2.88 mW      2.94 mW   -0.05
Macro gates                                       6           0      0.08 mW      0.13 mW   -0.05
No gate                                           0         134      0.28 mW      0.36 mW   -0.08
All banks                                        68      12,946     12.98 mW      6.73 mW   +6.24
============================================  =====  ==========  ===========  ===========  ======

The stack groups save 2.12 mW against 2.08 expected, the key buffers 1.58 against 1.62 and the fetch 0.90
against 0.98 (specification, revision D). The merge queue entries save 0.55 mW against 0.77, since entry 3
of each queue is open on 64% of merge edges. Stack group 0 (99.6% duty) and the phase gates save nothing
of their own, and the rows with no gate gain a little from the spare flip-flops' leaves. The rows add up
to the flip-flops, gates and clock tree of each design (12.98 and 6.73 mW without the spare flip-flops'
share).

Worst paths
-----------

.. code-block:: text

   setup, func, SS
   +25.2 ps  u_bitonic.stage_first[164]   to u_bitonic.stage_second[27]
   +26.1 ps  u_bitonic.stage_first[164]   to u_bitonic.stage_second[150]
   hold, func, FF
   +11.6 ps  u_key.key_morton[30]         to u_key.beat_box[114]
   +11.8 ps  u_merge.u_queue_b.entry[636] to u_merge.u_queue_b.entry[635]

The worst setup path is the bitonic network's two compare levels, as in every level of the block. The
worst hold paths run along scan links between neighbours. The clock gates' enables start at registers,
the worst with 93.3 ps at SS (``make enables-revd``):

.. code-block:: text

   u_merge.u_queue_a.g_entry[3].u_clock_gate.u_icg   93.3  u_merge.u_selector.pop_a
   u_merge.u_queue_b.g_entry[1].u_clock_gate.u_icg  176.4  u_merge.u_selector.pop_b
   u_merge.u_queue_a.g_entry[2].u_clock_gate.u_icg  192.8  u_merge.u_selector.pop_a

Not checked
-----------

Glitch power is left out, since the activity comes from a run without cell delays. The power figures come
from the one workload run. Three mutants survive the bench in this draw: 11 (``chunks_done[31]`` stuck at 0,
since no bench run counts 2^31 chunks), 96 (buffer A's read enable stuck at 1) and 106 (buffer B's read
enable set in the first pass). ``tests/unit/run_revd_mutants.sh`` runs a copy of revision D's RTL with each
and fails every one: the clear unit test now loads 7fff_ffff and counts a chunk into bit 31 (``CHUNKS read
00000000, expected 80000000``), and the merge unit test sees buffer A read while the unit is idle and
buffer B read in pass 1. Sign-off's draw runs only the top-level bench, so it will still list them. The spare flip-flops' own leaves cost 0.26 mW that a later
change could save by hanging them on existing leaves.
