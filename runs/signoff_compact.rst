Compact derivative bvhb_compact: sign-off
=========================================

First run, at 9dc8fdd
---------------------

``signoff run signoff/bvhb_compact.toml -j 10`` judged the derivative's ECO database
(``build/bvhb_compact/eco/bvhb_compact_eco.def``, route record ``compact_route.rst``) at commit 9dc8fdd,
with the bump pattern of ``signoff/bvhb_compact_bumps.toml`` as written by its generator (committed
later, in 2260e2a). It passed 28 checks and failed two, neither on the layout:

- ``rebuilt``: the derivative's LEF, Liberty and pin order were not committed yet (they are in d2a8c3f,
  written from the same DEF).
- ``record``: runs/signoff.csv held no row of bvhb_compact yet.

Not applicable, as at the other levels: ``frozen`` (the derivative is built from RTL), ``antenna``,
``levels`` and ``faults``. The check ``lock`` ran in the working checkout and passed.

==============================  =================  ===================
Figure                          ECO level (909)    Compact, 9dc8fdd
==============================  =================  ===================
Die                             26,459 um2         22,450 um2 (-15.2%)
Setup WNS, SS                   +20.5 ps           +51.8 ps
Hold WNS, FF                    +12.8 ps           +10.3 ps
Hold WNS, SS                    +37.2 ps           +28.6 ps
core_clk skew                   42.3 ps            21.6 ps
Port register skew              8.0 ps             6.3 ps
Placed cells                    50,594             51,586
SLVT share                      0%                 5.0%
Power, workload at TT           82.1 mW            82.6 mW
IR drop, VDD and VSS            1.13%, 1.30%       1.35%, 1.20%
Mutants, all and control        30 of 30, 16/20    30 of 30, 16/20
Coverage, lines and branches    100%, 100%         100%, 100%
==============================  =================  ===================

The ECO level's figures are release 1.0's gate (``signoff_release.rst``). Power and IR drop are
estimates, since the SRAM macros have typical views only. The worst VDD drop lies at the south end of
buffer B (123.7, 19.4 um), between the two VDD bump rows of the derivative's pattern.

Worst slack by mode and corner, in ps:

======  ===========  ===========  ===========  ===========  ===========  ===========
Mode    Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
======  ===========  ===========  ===========  ===========  ===========  ===========
func    +51.8        +221.0       +273.2       +28.6        +18.6        +10.3
shift   +539.0       +644.4       +698.7       +28.6        +18.6        +10.3
======  ===========  ===========  ===========  ===========  ===========  ===========

Control mutant 96 (the chunk-closed flag held after a chunk) survived: at this level the sign-off's
analysis of it ended on its time limit, while at the other levels its own rule set it aside. The flag
shows at no port, so the bench cannot see it; the control unit test (``tests/unit/control_tb.sv``,
0ce691e) reads it inside the unit and fails on the mutant. Mutants 97, 106 and 109 survive at every
level, as in release 1.0.

The project's own checks of the derivative passed on the same database: SLVT share, banned cells (none
from synthesis on), the floorplan check with its compact failing cases, the pin order scaled with each
edge (within 0.060 um) with its failing case, the loop report at SS (loops +137.3 ps or more, stage
outputs +40.1 ps or more) with its failing case, scan shift through all 16 chains, and the four-state
reset check. The clock check (core_clk skew 22.5 ps at SS and 14.0 ps at FF, within 45.5 ps) was run
on the derivative's final database afterwards, at 5c4325e.

Second run, with ``--record``
-----------------------------

A second run with ``--record``, started at d2a8c3f with the views committed, wrote the derivative's
rows to runs/signoff.csv, but the machine was shut down before its report was read, and its build
folder was lost. Its verdict is therefore not recorded here, and its rows were not committed. The
release 1.2 gate (``signoff_release_12.rst``) rebuilt the derivative from a clean clone and decides.
