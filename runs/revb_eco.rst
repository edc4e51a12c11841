Revision B ECO on the kit-update database
=========================================

``make revb`` ran on the kit-update database rebuilt from a clean build folder (its DEF equal to
the released hash c51f7029), on 4 threads. The stage takes about 20 seconds, the incremental detailed
route included. The runs below decided the script; the last one (commit d415abe, ``flow/revb.tcl``
unchanged since) gave the database that sign-off judged in ``signoff_revb.rst``.

.. image:: revb_eco.png
   :width: 100%

Added cells are red, spare cells yellow, resized cells magenta (``make revb-image``).

Finding the patch
-----------------

The patched RTL was synthesized with the block's settings (``make synth VARIANT=revb``): 44,967 cells
against 44,448, and 12,951 registers against 12,903 (the 48 new ones). A first comparison of the two
netlists by cone structure marked 10,422 endpoints as changed, since the new run sized and mapped
unchanged logic of every unit a little differently. ``scripts/revb_patch.py`` compares the endpoints by
function instead: every register, macro and input drives 1,024 random patterns named after it, and each
register input and output port is evaluated from the cells' Liberty functions in both netlists. Exactly
64 endpoints differ, the expected ones:

.. code-block:: text

   revb-patch: 64 endpoints changed, 48 new registers
   revb-patch: 77 cone cells in top
   revb-patch: 78 cone cells in u_control
   revb-patch: 1 cone cells in u_emitter
   revb-patch: 36 cone cells in u_regs
   revb-patch: 192 cone cells, 48 registers, 240 new nets, written to build/revb/patch.tcl

A change that random patterns miss would leave the layout unequal to the patched netlist, which
sign-off's equivalence check proves it is not (``equiv`` passed in ``signoff_revb``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - Run
     - Outcome
     - Fix
   * - 1
     - stopped: a swept net was visited twice (dbNet destroyed)
     - sweep by net name
   * - 2
     - FLW-0080: no clock leaf under the cap of four among the registers of ``u_control``
     - leaf from any register of the clock
   * - 3
     - FLW-0085: chain 3 reaches its first flop through 14 hold buffers, beyond the trace depth of 10
     - trace depth 64
   * - 4
     - routed, setup -24.4 ps at SS before the repair round, +7.4 ps after; new registers named with
       bare brackets, unlike the database's
     - below; names escaped
   * - 5
     - as 4 with the new upper bits on the leaves of the released bits: -28.4 ps before the repair
       round, +5.5 ps after
     - kept

The setup miss of runs 4 and 5 was the counter's carry into bits 29 and 30:

.. code-block:: text

   Startpoint: u_control.chunks_done[4]$_SDFFE_PP0P_
   Endpoint: u_control.chunks_done[29]$_SDFFE_PP0P_
                           263.28  263.28   clock network delay (propagated)
        1    1.37   26.45   62.80  441.98 v u_control.revb_432_/Y (OR3x1_ASAP7_75t_R)
        ... nine more OR gates of the carry ...
                           225.81 1134.81   clock network delay (propagated)
                                  -24.42   slack (VIOLATED)

Synthesis built the carry as a chain of ten OR gates, because its timing estimate had room, and run 4
hung the new bits on the leaf of the nearest register, 38 ps earlier than the released bits' leaf. Run 5
puts each new register on a leaf of its own register's released bits, with at most six new sinks a leaf,
which suits the carry; the leaves of the released bits still differ by up to 38 ps. The script's repair
round after routing then sized and buffered the path (35 cells resized, 124 setup buffers), and sign-off
reads +41.2 ps on it. The first repair, before routing, sees no wire on the new nets, so it cannot find
this miss.

Spare flip-flop clocks
----------------------

Both ways were built and judged by sign-off's ``clocks`` and ``constrained`` checks on the routed layouts
(``signoff run signoff/bvhb_revb.toml --only clocks,constrained``, with ``-D revb=build/revb_tied`` for
the second):

.. code-block:: text

   leaf   PASS  constrained  19 of 19 items passed      PASS  clocks  16 of 16 items passed
   tied   PASS  constrained  19 of 19 items passed      PASS  clocks  16 of 16 items passed

Both pass, so the choice rests on use: a spare flip-flop on a leaf is clocked and balanced when a later
metal-only change takes it, while a tied one would need a clock wire from the tree in metal. The spares
hang on the nearest core_clk leaf (``REVB_SPARE_CLOCK = leaf``). Their arrivals at SS (235 to 244 ps) lie
within the registers' range, and the clock check leaves them out of the skew.

Before and after
----------------

==============================  ======================  ======================
Figure                          Kit-update database     Revision B
==============================  ======================  ======================
Cells (layout, 12 macros)       50,606                  50,987 and 700 spares
Synthesis cells                 44,448                  44,967
Registers                       12,898 scan flops       12,946 and 100 spares
Scan chains, core_clk           13 x 856, 2 x 857       11 x 858, 4 x 859
Scan chain, fab_clk             56                      72
Start instances in place                                50,557 (99.90%)
Cells added, removed, resized                           395, 14, 35
Nets rerouted (flow)                                    1,198
Router violations               0                       0
Setup, SS (flow, kit RC)        +16.0 ps                +5.5 ps
Hold, FF (flow, kit RC)         +12.5 ps                +12.9 ps
Setup, SS (sign-off)            +20.5 ps                +16.4 ps
Hold, FF (sign-off)             +12.8 ps                +12.8 ps
Loops at SS, worst              +20.8 ps                +25.4 ps
SLVT share                      0%                      0%
==============================  ======================  ======================

The flow's worst setup at SS, from the script's own extraction, is 11 ps below sign-off's.
The loops figure is ``make loops-revb``; the start's is the same report on the kit-update database.

Revision tie cells
------------------

The eight cells ``u_regs.u_revision.g_bit[*].*.u_tie`` stand in the layout with their names, each driving
its own read-multiplexer input, and sign-off's gate-level bench reads STATUS[31:24] = 1 from the layout
netlist. They carry no dont-touch mark in the database. A trial run that set one changed the legalization
and everything after it (453 cells added, 104 resized, flow setup +7.9 ps at SS) and was not kept, so a
later ECO script must leave these cells alone by name.

Not checked here
----------------

The ECO's own check of the result is sign-off and the revision B lane of ``make signoff``; the stage
itself only counts. Spare cells were not tried in a metal-only change.
