Revision D
==========

Revision D is revision C with its clock gated for power, built anew from
synthesis on the updated kit for a full-mask tape-out. Its function, registers
and port timing are revision C's cycle for cycle, apart from three mends where
a reset or shift mode meets the status snapshot or the clear, and
STATUS[31:24] reads 3 (`Interface <interface.rst>`_, section Revision D). The outline, pins, macro
places, power grid and bumps are the frozen block's, and the LEF abstract is
revision C's, so the cluster top does not change. The RTL and bench changes
are the patches ``eco/revd_rtl.patch`` and ``eco/revd_tb.patch``, with the
mends and their tests in ``eco/revd_fix_rtl.patch`` and
``eco/revd_fix_tb.patch``, which make applies after revision C's to copies of
``rtl/`` and ``tb/``. Use revision D's
views (``views/revd/``, and the GDS, netlist, SPEF and SDC from ``make
views-revd``) in place of revision C's.

What changed
------------

- The emitter stack is clocked in eight groups of entries, each behind a
  clock gate. Group 0 (entries 0 to 3) is clocked while the walk runs, and
  group g (entries 4g to 4g+3) while entry 4g-1 holds a live level, and every
  group in reset.
- Register banks that load under an enable are clocked only on their loads:
  the key buffers' request and read data, the fetch's word slots, queue
  entries and pair register, the merge queue entries, the box store's write
  stage, bank data and read data, the bitonic gather beats and stages, the
  key registers, the status snapshot, the chunk count and last latency, and
  the node register. The key unit's beat register and the realign's drained
  records load only where their value is read.
- 59 clock gates are added through the clock gate wrapper, 68 in all. Every
  test enable is ``scan_en``, so each gate passes the clock in shift.
- The spare cells keep revision B's capacity (50 groups of 14), and a group
  of four ``fab_clk`` spare flip-flops stands beside the AHB slave.
- STATUS[31:24] reads 3.
- Three faults of the earlier levels are mended (``eco/revd_fix_rtl.patch``):
  reads of the status snapshot when the fabric leaves reset before the core,
  a clear that meets a core reset, and the RTL's assertions from shift mode
  until the core reset
  (`Interface <interface.rst>`_, section Revision D).

Power
-----

Logic power is sign-off's total less the macros, on the workload at TT.
Revision C's figures are from its release gate (signoff_release_14), revision
D's from the sign-off run of its layout with the reset mends
(signoff_revd_mends, ``runs/reset_mends.rst``), both summed by ``make
power-report-revd`` (``scripts/power_report.py``).

================================  ===========  ===========
Kind                              Revision C   Revision D
================================  ===========  ===========
Flip-flops                        9.18 mW      4.64 mW
Clock-tree buffers and inverters  3.81 mW      2.23 mW
Clock gates                       0.01 mW      0.05 mW
Other logic                       3.27 mW      2.74 mW
Spare cells                       0.06 mW      0.13 mW
Logic                             16.34 mW     9.79 mW
================================  ===========  ===========

The saving of each bank was measured on revision D's first recorded run
(signoff_revd_record, on release 1.5's layout, ``make gated-banks``), which
needs revision C's sign-off run beside it.

===============================================  ===========  ===========
Bank, flip-flops with their share of the tree    Revision C   Revision D
===============================================  ===========  ===========
Emitter stack entries                            3.03 mW      0.91 mW
Key buffers, request and read data               2.09 mW      0.51 mW
Merge queue entries                              1.53 mW      0.98 mW
Emitter fetch                                    1.12 mW      0.22 mW
Key unit beat and key registers                  0.57 mW      0.15 mW
Box store write stage, bank and read data        0.53 mW      0.20 mW
Bitonic beats and stages                         0.33 mW      0.13 mW
Behind a phase gate alone                        2.88 mW      2.94 mW
All flip-flops, gates and clock tree             13.01 mW     6.99 mW
===============================================  ===========  ===========

The goal is at most 13.0 mW, so revision D is 3.21 mW inside it. The latency
of a full chunk is 3,101 cycles in every run, as in revision C. The power
figures rest on typical-only SRAM views and are estimates.
