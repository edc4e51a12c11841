First full sign-off
===================

The routed design of ``route_first.rst``, with output port buffers and the scan-port hold repair
added after the tree (commit 070a01e), was given to the sign-off command in full, on 8 jobs:
``signoff run signoff/bvhb.toml -j 8 --out build/signoff/bvhb``. It took 24 minutes. A timing-only
run on the layout before those two additions came first and decided them.

Timing-only run
---------------

Setup and hold passed in the functional mode at every corner. Shift mode and the port check did not:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[12]
   FAIL  slack        30 of 36 items passed
           fail hold/shift/FF: -0.080867 ns (at least 0), scan_in[2] to u_merge.u_queue_a.entry[711]$_DFFE_PP_/SI; 15 of 19583 endpoints miss
           fail output_hold/shift/FF: -0.035746 ns (at least 0), u_fab_reset_sync.q$_DFF_P_/QN to scan_out[15]; 1 of 140 endpoints miss

The shift constraints time every scan port against both clocks, since both come from the tester
with one waveform. The first stage of each core chain must therefore hold against the fabric clock's
mean arrival (about 66 ps at SS) while it is clocked at the core clock's (about 225 ps), and the
fabric chain's last stage likewise at its output. The flow's constraints gave each scan port one
clock only, so repair never saw these 16 ends. After the tree, the flow now adds the minimum delays
on the other clock to the scan ports (no maximum delay, so no setup check changes) and buffers each
output port that a register or gate drives directly. The repair put up to about 390 ps of delay
on a chain's input.

Full run
--------

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail constant_output: 9 constant outputs not listed under [[allow]] what = "constant_output": ahb_hrdata[19], ahb_hrdata[21], ahb_hrdata[23], ahb_hrdata[24], ahb_hrdata[26] and 4 more
   FAIL  crossings    10 of 11 items passed
           fail other/core_rst_n: core_rst_n, fab_rst_n: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   FAIL  goals        2 of 4 items passed
           fail bench_max_latency_cycles: 3941 (at most 3200)
           fail bench_chunk_cycles: 4453 (at most 3700)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bvhb: run once with --record, and commit it
   SIGNOFF FAIL bvhb (not signed off): 25 passed; failed: structure, crossings, goals, record

Every other check passed: slack at all three corners in both modes, clocks, port skew, electrical,
routing (no router marker), DRC (no marker beyond the stock ones), LVS, grid, IR drop, power,
equivalence with the synthesized netlist and the RTL, gate-level simulation, bench, coverage and
mutants.

==============================  ========================  ==============================
Figure                          Value                     Limit or note
==============================  ========================  ==============================
Setup slack, func SS            +19.7 ps                  0
Setup slack, func TT, FF        +181.8 ps, +262.9 ps
Hold slack, func FF             +9.5 ps                   0 (SS +31.6 ps, TT +18.8 ps)
Setup slack, shift SS           +592.6 ps
Clock latency (SS)              225.1 ps
Clock skew, port skew           25.2 ps, 16.4 ps
Clock slew at registers (TT)    27.2 ps                   60 ps
Static IR drop                  1.15% (8.1 mV)            3%
Power                           77.1 mW                   64.4 mW of it in the macros
Placed cells, logic cells       38,119, 33,336
Cell area, utilization          6,338 um2, 55.8%
Wire length                     270,524 um                M2 to M7, nothing above
Router markers, DRC markers     0, 0                      36,916 stock markers
Latency, chunk period (bench)   3,941, 4,453 cycles       see below
==============================  ========================  ==============================

The three worst setup paths at SS (+19.7 to +29.1 ps) run from ``scan_in`` ports to the first
stages of their chains through the new hold buffers, at the functional port budget of 410 ps. The
worst path of the logic is a bitonic compare stage (``u_bitonic.stage_first[125]`` to
``stage_second[6]``) with +30.1 ps. On the layout before the scan-port repair it had +60.7 ps.

The two goals were set for MERGE_WIDTH 8. At the chosen width of 4 each of the seven passes takes 128
cycles more, so the specification's bounds are 4,096 cycles of latency and 4,596 cycles a chunk, and
the measured 3,941 and 4,453 lie within them. Both stand in ``signoff/pending`` with that reason.

Fixes for the next run
----------------------

- The nine read-data bits that no register defines (the ID value holds 0 there) are listed under
  ``[[allow]] constant_output``.
- The shift-mode entry for the reset pins was removed, since shift mode is not searched for
  crossings. The functional entries for both resets stay.
- The next run is made with ``--record``, which writes ``runs/signoff.csv``.

Second run
----------

With those fixes and the pending list, the same layout was run again in full with ``--record``
(23 minutes). Every check passed but the goals, which are listed, and the figures above did not move:

.. code-block:: text

   OPEN  goals        2 of 4 items passed, 0 s
   SIGNOFF OPEN bvhb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of that run, for the record check of later runs.

What was not checked
--------------------

- The SRAM timing and power views are typical only, so paths through the macros, their power and the
  drop are estimates.
- ASAP7 has no antenna rules, so the antenna check had nothing to judge.
- Shift mode was not searched for crossings, and the scan chains are not traced by sign-off.
