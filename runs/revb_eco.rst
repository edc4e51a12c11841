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
round after routing then fixed the carry, and sign-off reads +41.2 ps on it. Ten of the new gates in the
control unit ended larger than synthesis made them. The same round also added 124 setup buffers, 21 of
them among the control unit's cells, and resized 34 released cells, none of them in the control unit
(see Bitonic run word below). The first repair, before routing, sees no wire on the new nets, so it
cannot find this miss.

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

Bitonic run word
----------------

Revision B's worst setup path, ``u_bitonic.stage_second[79]`` to ``u_bitonic.run_write_data[32]``,
ends at the same register as the kit-update level's worst bitonic path, which starts at
``stage_second[1]``. Sign-off's slack check reads +25.1 ps at the kit-update level and +16.4 ps at
revision B, so this endpoint lost 8.7 ps. The 4.1 ps between the two setup figures of the table above
compares different paths, because the kit-update level's worst is the scan input path from ``scan_in[3]``
to ``u_merge.u_reader.address_a[3]`` (+20.5 ps). Revision B's stitching changed that path, and
``scan_in[3]`` now feeds ``u_status_handshake.hold_data[44]``.

The loss comes from one resize in the repair round after routing. After routing, the endpoint still had
+16.1 ps by the flow's timing (``build/revb/routed_setup.rpt``), and the round left it at +5.4 ps, just
above the setup margin of 5 ps. In the bitonic unit the round added 24 buffers and resized three gates
and three inverters of the frozen layout's repair. Two of these changes set this endpoint's slack, and
each of the other resizes moves it by less than 2 ps when put back alone:

- ``u_bitonic._08132_`` went from INVx2 to INVx11. It is a side load of the OR4x1 ``u_bitonic._08125_``
  on the path from ``stage_second[79]``. Its input adds 4.8 fF to that net, which slows the OR4x1 by
  24 ps and the next gate by 7 ps.
- 32 of the 40 loads of ``u_bitonic._08171_`` were moved behind four new BUFx3 cells. This makes the
  path from ``stage_second[1]`` 16 ps faster and leaves the path from ``stage_second[79]`` about as it
  was.

With ``_08132_`` put back to INVx2 in revision B, the endpoint has +38.3 ps. With INVx11 given to it at
the kit-update level, the endpoint drops to +7.6 ps. Every other net of the path kept its load within
0.1 fF, and the launch and capture clocks both arrive 0.5 ps later at revision B, so no rerouted net or
new neighbour adds to the loss. The flow's own timing shows the same cause, with +16.0 ps before the ECO,
+5.5 ps after it and +29.1 ps with the inverter put back.

====================================  ===========  ===========
Slack at SS, ``run_write_data[32]``   Kit update   Revision B
====================================  ===========  ===========
Sign-off, worst path                  +25.1 ps     +16.4 ps
From ``stage_second[1]``              +23.4 ps     +39.2 ps
From ``stage_second[79]``             +38.4 ps     +14.4 ps
``_08132_`` swapped                   +7.6 ps      +38.3 ps
====================================  ===========  ===========

The last three rows come from one timing session on each database with sign-off's own SS parasitics. That
session reads 1.7 to 2.0 ps less than sign-off on these paths. The swap gives the kit-update level INVx11
and revision B INVx2, with the wires left as they are. The path from ``stage_second[79]`` in that
session:

.. code-block:: text

   kit update
        2    1.75   27.17   45.44  520.05 v u_bitonic._08125_/Y (OR4x1_ASAP7_75t_L)
        2    2.09   18.00   36.03  556.16 v u_bitonic._08169_/Y (AO21x2_ASAP7_75t_L)
       40   27.20   47.76   48.08  637.44 v u_bitonic._08171_/Y (AND2x6_ASAP7_75t_L)
       40   19.40   36.09   25.32  664.37 ^ rebuffer3782/Y (INVx11_ASAP7_75t_L)
                                    38.39   slack (MET)
   revision B
        2    6.54   67.20   69.17  544.21 v u_bitonic._08125_/Y (OR4x1_ASAP7_75t_L)
        2    2.11   19.47   42.80  587.33 v u_bitonic._08169_/Y (AO21x2_ASAP7_75t_L)
       12   12.24   26.35   37.33  658.41 v u_bitonic._08171_/Y (AND2x6_ASAP7_75t_L)
        8    4.47   23.16   40.66  699.98 v rebuffer7321/Y (BUFx3_ASAP7_75t_R)
                                    14.38   slack (MET)

   report_net u_bitonic._02604_, load pins
   kit update   u_bitonic._08132_/A input (INVx2_ASAP7_75t_R) 0.798-1.109
   revision B   u_bitonic._08132_/A input (INVx11_ASAP7_75t_R) 4.053-5.865

They were made with these commands, shown for revision B. The kit-update level used
``signoff/bvhb_eco.toml``, ``signoff_eco``, ``build/eco/bvhb_eco.odb`` and INVx11 in the swap, and each
session reported the path from both registers.

.. code-block:: text

   signoff run signoff/bvhb_revb.toml --only slack -j 2 --out build/revb_trace/signoff_revb

   define_corners slow fast
   read_liberty -corner slow ...    (and fast: the kit update's files, as flow/revb.tcl reads them)
   read_db build/revb/bvhb_revb.odb
   set ::clock_tree_built 1
   read_sdc constraints/bvhb_func.sdc
   set_propagated_clock [all_clocks]
   read_spef build/revb_trace/signoff_revb/parasitics/SS.spef
   report_checks -path_delay max -corner slow -fields {fanout cap slew} \
     -from {u_bitonic.stage_second\[79\]$_DFFE_PP_/CLK} -to {u_bitonic.run_write_data\[32\]$_DFFE_PP_/D}
   report_net -corner slow -digits 3 u_bitonic._02604_
   replace_cell u_bitonic._08132_ INVx2_ASAP7_75t_R

Both slack checks passed. Revision B keeps its layout as signed off. A later change that puts
``u_bitonic._08132_`` back to INVx2 would leave the bitonic unit's worst path at +32.2 ps in that session
(``stage_first[158]`` to ``stage_second[160]``). That swap was timed only, and was neither legalized,
routed nor signed off.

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
