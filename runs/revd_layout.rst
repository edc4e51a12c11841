Revision D: layout
==================

Revision D is laid out from its synthesis with the frozen block's settings on the updated kit
(``flow/config_revd.mk``): the released outline, pins, macro places, power grid and bumps, scan swapped
after the floorplan and stitched by location after global placement, the clock tree with the grade's buffer
beside each macro gate's tap, and the kit update's ECO stage for the last violations (``make revd-eco``).
Three steps are its own. After global placement each clock gate that clocks no macro moves to the centre of
its sinks, inner gates first (``flow/gate_places.tcl``). Then the chains are stitched, and the spare cells
are added (``flow/spares.tcl``): revision B's 50 groups of 14 by column on a grid of at most 28 um, their
flip-flops on the ``core_clk`` root ahead of every gate, and a group of four ``fab_clk`` flip-flops at the
centre of the AHB slave's registers (``spare_merge_90``). The tree is built through the gates by the tree
builder, which balances gated and free sinks.

Stand-in and first runs
-----------------------

The flow was first run on revision C's netlist as a stand-in while the RTL patch was written
(revd_standin). It placed, routed and passed sign-off's placement, structure, electrical, slack, power and
clocks checks, with 16.78 mW of logic (sign-off ``--only``, 0.4 mW above revision C's, from the ECO's hold
buffers and the 100 spare flip-flops on the tree). The spare check then found a register 27.8 um from the
nearest group, placed in the 1.9 um channel between buffer B and box-store banks 0 and 1, which had no
group, so a column of 20 cells or more now gets groups. In revision D's own placement that channel is
empty and the farthest register lies 16.7 um from a group.

The first layout of revision D's netlist routed with no overflow. The netlist made after the array change
(synthesis record) overflowed by three M6 tracks at buffer A's pin edge, in the gcells at (36.5, 37.6) um
where the run words and the write bus meet, 106% of what detailed routing can fill, and ``grt-check``
stopped the run. That is the frozen block's own hot spot, for which M6's pin reserve is already cut to
15%. M6 holds no pins, so revision D's hook (``flow/revd_global_route_setup.tcl``) leaves it 10%, and the
next run routed with no overflow and no router violation.

Result
------

.. code-block:: text

   grt-check: overflow 0, slow setup worst slack 15.1 ps
   stage final: slow setup worst slack 17.7 ps
   stage final: fast hold worst slack 4.7 ps
   core_clk  slow    12974   260.3   249.2   267.8   18.6      6.0   32.3.. 58.1
   core_clk  fast    12974   155.8   147.6   163.7   16.1      3.1   20.0.. 37.1
   eco: added 1180, resized 79, route_violations 0
   eco_slow_setup_ps 17.7, eco_fast_hold_ps 12.2

The ECO stage added 1,180 hold buffers and resized 79 cells; setup stays at +17.7 ps and hold at FF rises
to +12.2 ps in the flow's timing. The tree reaches 12,974 ``core_clk`` sinks (100 of them spare
flip-flops) at 260 ps at SS with 18.6 ps of skew, against 42.4 ps in revision C. The grade's buffers
beside the macro gates' taps clock the macros 32 to 58 ps ahead of the registers at SS.

.. image:: revd_gated_sinks.png
   :width: 100%

Flip-flops of the routed layout coloured by the gate that clocks them (``make revd-image`` at commit
3f3957e, reduced to 1,000 pixels): stack groups green, key buffers yellow, merge queue entries cyan, fetch
magenta, box store and bitonic red, other gates blue, and grey for flip-flops behind a phase gate alone or
behind none. The fetch, slot and pair gates, the bitonic gates and box-store read data sit within 3 to
14 um of their sinks. Stack groups 3 to 7 have their flip-flops in two clusters above and below the fetch
in the emitter column, with the gate between them, 35 to 50 um from its sinks on average. Each merge
queue entry's flip-flops spread over the lower merge column, 55 by 70 um, mixed with the other entries,
and the ten queue gates stand at its centre. The key buffers' read data and request data split between
the buffer's pin edge and the merge column. These spreads lengthen the branches below those gates, and the
tree builder balanced them within the figures above.

Own checks on the routed layout (commit 3f3957e): every clock gate takes ``scan_en`` as test enable through
up to 11 buffers and inverters (``make test-enables-revd``), every gate's enable starts at a register with
93.3 ps or more at SS (``make enables-revd``, worst a merge queue entry gate from the selector's
``pop_a``), every loop and stage output holds 21.2 ps or more at SS (``make loops-revd``), the 16 chains of
72 to 859 flip-flops shift (``make scan-sim-revd``), 706 spares in 51 groups pass the spare check, the
pins equal release 1.0's, no cell is banned and none is SLVT.
