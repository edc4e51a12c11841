Sign-off at merge width 8
=========================

The routed frozen block of ``route_w8.rst`` (second outline, commit d244a9e, layout unchanged since) was
given to the sign-off command in full, on 8 jobs, with the figures recorded:
``signoff run signoff/bvhb.toml -j 8 --out build/signoff/bvhb --record``, at commit 1e21b1d with the
working tree's hand-off view entries. It took 52 minutes beside the ECO's sign-off and the view builds.
An earlier full run on the first outline (commit d316199) had passed every check but the two stale
pending rows and the old record, and decided nothing further.

Result
------

.. code-block:: text

   FAIL  design       13 of 14 items passed, 110 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/bvhb_tb.sv:65 bind ...
   ERROR rebuilt      run error rebuilt.built: there is no file build/views/frozen/bvhb.lef
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bvhb (not signed off): 27 passed; failed: design, rebuilt

Both failures came from the working tree, not from the block. The bench then held a trial check of the
macro read counts that bound a counter into the macro models, which sign-off refuses because the bench
may not reach inside the design; the check moved to the merge unit test, and the bench is as committed.
The views of the width-8 block were still being written. ``signoff run signoff/bvhb.toml --only
design,rebuilt`` on the committed bench and the new views then passed both (14 of 14 and 5 of 5). The
release gate repeats the whole run (``signoff_release.rst``).

Figures
-------

=====================================  ====================================================
Check                                  Result
=====================================  ====================================================
Setup, functional, SS                  +24.0 ps, scan_in[3] to u_merge.u_reader.address_a[3] (SI)
Hold, functional, FF                   +9.1 ps, u_bitonic.stage_first_valid to u_bitonic.stage_first[221] (SI)
Hold, functional, SS                   +32.1 ps
Setup, shift, SS                       +593.0 ps
Output setup, SS                       +125.4 ps (ing_ready)
Port register skew, core_clk           5.8 ps at SS, 7.9 ps at FF (at most 45.5)
Clock slew                             26.8 ps at TT (at most 60)
Slew, capacitance                      0 pins over, worst slew 193 ps (at most 320)
Static IR drop                         VDD 1.13%, VSS 1.30% (at most 3%), over buffer B
Power, workload at TT                  82.0 mW
Coverage                               100% of 749 lines and 340 branches
Mutants                                30 of 30; control 16 of 20
Equivalence                            RTL and synthesized netlist to the layout, 12,904 registers
Routing, DRC, LVS                      0 violations, 0 shorts, 0 opens, 258 rules run
Goals                                  latency 3,101, spread 0, chunk 3,613 cycles, die 26,459 um2
=====================================  ====================================================

The worst setup endpoint of sign-off is a scan input into a merge address register, timed in the
functional mode because the timer sees the scan multiplexer's data pin; the flow's ten worst endpoints
are in ``route_w8.rst``. The drop peaks over buffer B, whose macros sit between the M9 bump rows.

Before and after
----------------

==========================  ==================  ==================
Figure                      W = 4 (signoff_     W = 8 (this run)
                            first, 070a01e)
==========================  ==================  ==================
Synthesized cells           33,367              44,448
Die area (um2)              22,450              26,459
Cell area (um2)             6,338               8,505
Setup, SS (ps)              +19.7               +24.0
Hold, FF (ps)               +9.5                +9.1
IR drop VDD / VSS           1.15% / 1.02%       1.13% / 1.30%
Power (mW)                  77.1                82.0
Latency, chunk (cycles)     3,941, 4,453        3,101, 3,613
==========================  ==================  ==================

Next to try, if margin is needed: hold at FF sits at the flow's 10 ps repair margin on scan shift paths,
which a larger hold margin in the tree repair would lift at the cost of buffers.

What was not checked
--------------------

- The control mutants 96 (the control's ``closed`` constant) and 106 (the emitter stack's level reset
  value) survive, and no port or register can show them: ``closed`` only starts the latency counter,
  which every chunk reloads before it is read, and every tree start pushes an empty entry above any
  level that the reset left. Mutants 97 and 109 only add buffer reads; the sign-off bench can't see
  them, and the merge unit test fails on both (``tests/unit/run_merge.sh``, broken copies
  ``read_a_always`` and ``read_b_first``).
- Paths through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates.
