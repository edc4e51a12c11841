Grade bvhb_1200: sign-off
=========================

Second run, at aff89ad
----------------------

After the fabric tree was delayed to the core tree's insertion (``grade_1200_route.rst``), the grade
was built again and ``signoff run signoff/bvhb_1200.toml -j 5 --record`` judged its ECO database at
commit aff89ad, with the power workload at 833 ps. It passed 28 checks. Only ``rebuilt`` failed,
because the grade's views were committed (f694aa6) after the run had started; the views were built from
the same DEF and equal the committed files.

.. code-block:: text

   SIGNOFF FAIL bvhb_1200 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

==============================  =================  ===================  ===================
Figure                          ECO level (909)    Grade, 54a8569       Grade, aff89ad
==============================  =================  ===================  ===================
Setup WNS, SS                   +20.5 ps           +3.2 ps              +30.5 ps
Hold WNS, FF                    +12.8 ps           +10.1 ps             +13.2 ps
Hold WNS, SS                    +37.2 ps           +38.9 ps             +35.8 ps
core_clk skew                   42.3 ps            18.8 ps              19.2 ps
Port register skew              8.0 ps             7.2 ps               6.4 ps
Placed cells                    50,594             53,498               53,714
Power, workload at TT           82.1 mW            89.9 mW (833 ps)     89.9 mW (833 ps)
IR drop, worse rail             1.30%              1.43%                1.43%
Mutants, all and control        30 of 30, 16/20    30 of 30, 17/20      30 of 30, 17/20
==============================  =================  ===================  ===================

Worst slack by mode and corner, in ps:

======  ===========  ===========  ===========  ===========  ===========  ===========
Mode    Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
======  ===========  ===========  ===========  ===========  ===========  ===========
func    +30.5        +153.8       +213.4       +35.8        +19.7        +13.2
shift   +508.3       +597.4       +649.9       +35.8        +19.7        +13.2
======  ===========  ===========  ===========  ===========  ===========  ===========

The worst setup paths are now inside the block: the stage 4 and stage 6 outputs (+30.5 ps) and the
bitonic run word (+31.6 ps, ``stage_second[76]`` to ``run_write_data[55]``). The worst hold path is a
scan link inside insertion stage 7 (+13.2 ps at FF). Sign-off's mutant draw set control mutant 96
aside by its own rule and drew another, so the control figure is 17 of 20. Mutants 97, 106 and 109
survive, as in release 1.0; the merge unit test catches 97 and 109. The figures were written to ``runs/signoff.csv``.

First run, at 54a8569
---------------------

``signoff run signoff/bvhb_1200.toml -j 8 --record`` judged the grade's ECO database
(``build/bvhb_1200/eco/bvhb_1200_eco.def``, route record ``grade_1200_route.rst``) at commit 54a8569
with the configuration of 377cc47. It passed 26 checks and failed three:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/g1200/bvhb.lef
   FAIL  power        3 of 4 items passed, 1108 s
           fail period/core_clk: the workload test=workload runs core_clk at 0.909 ns, and the mode func
           signs it off at 0.833 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 1108 s
   SIGNOFF FAIL bvhb_1200 (not signed off): 26 passed; failed: power, ir, rebuilt

The bench passes ``+period_ns`` of the first clock in design.json, which is the specification's 909 ps.
The grade's configuration now names the workload with ``+period_ns=0.833`` under ``[power]``, and the
bench's other runs keep 909 ps, since cycle counts do not depend on the period. ``--only power,ir``
then passed both (``build/signoff/g1200_power``): 89.9 mW on the workload at 833 ps, and an IR drop of
1.43% on the worse rail. The views of ``rebuilt`` did not exist yet at that commit.

Figures
-------

==============================  =================  ===================
Figure                          ECO level (909)    Grade (833)
==============================  =================  ===================
Setup WNS, SS                   +20.5 ps           +3.2 ps
Setup WNS, SS, internal paths                      +33.3 ps
Hold WNS, FF                    +12.8 ps           +10.1 ps
Hold WNS, SS                    +37.2 ps           +38.9 ps
core_clk skew                   42.3 ps            18.8 ps
Port register skew              8.0 ps             7.2 ps
core_clk insertion (SS)         238.8 ps           225.8 ps
Placed cells                    50,594             53,498
Cell area (um2)                 8,555.5            8,685.7
Wire length (um)                355,122            349,232
Power, workload at TT           82.1 mW            89.9 mW
IR drop, worse rail             1.30%              1.43%
Latency, chunk (cycles)         3,101, 3,613       3,101, 3,613
==============================  =================  ===================

The five worst setup endpoints at SS are scan inputs timed in the functional mode at the 410 ps budget
(``scan_in[9]`` to ``u_emitter.u_fetch.credit[3]/SI`` at +3.2 ps), and so are the five worst hold
endpoints (``scan_in[12]`` to ``u_emitter.u_stack.stack_level[30][3]/SI`` at +10.1 ps in shift mode at
FF). Those paths carry the hold buffers that the fabric clock's shorter tree asks for in shift mode
(``grade_1200_route.rst``). The worst internal setup paths are in the bitonic network, from
``group[218]`` to ``stage_first`` (+33.3 ps) and from ``stage_second[6]`` to ``run_write_data`` (+34.4
ps).

The check ``record`` wrote the grade's figures to ``runs/signoff.csv`` in this run; ``power_mw`` is not
among them, because power failed.
