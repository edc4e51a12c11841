Kit-update ECO at merge width 8
===============================

The kit update was applied to the routed frozen block of ``route_w8.rst`` (second outline) with
``make eco eco-check loops-eco`` on 4 threads, at commit 595e2dd, whose ECO scripts are unchanged since.
The ECO stage took under a minute, the detailed route included, because only the nets of new and
resized cells were rerouted. The sign-off configuration ``signoff/bvhb_eco.toml`` then ran in full on 6
jobs (``signoff run signoff/bvhb_eco.toml -j 6 --out build/signoff/bvhb_eco``) at commit 1e21b1d.

The updated kit
---------------

``make eco-kit`` read the installed platform and wrote the update into ``build/eco/kit/``:

.. code-block:: text

   eco-kit: tech LEF   M1-M5   no CAPACITANCE or EDGECAPACITANCE statement      copied unchanged
   eco-kit: setRC.tcl  M2      1.84542E-01                                      2.02996E-01
   eco-kit: rcx rules  M3      OVER 0 at 0.018 um: coupling 9.68634e-05, ... coupling 0.00010655, ... (304 rows raised)
   eco-kit: class                 SL     L     R  SRAM
   eco-kit: slvt_sequential       42     0     0     0
   eco-kit: fractional_drive      69    69    69    69
   eco-kit: 315 banned masters (3 in both classes), 77 dont-use patterns, 160 with no allowed cell of the same function

The installed technology LEF carries no capacitance, so its copy is unchanged and the update lives in the
RC settings of M1 to M5 and in the extraction rules. ``make eco-kit-selftest`` showed the generator
refusing a LEF without M3, a LEF without M3's capacitance and RC settings without M3.

Result
------

The frozen netlist held no banned cell, since the frozen flow keeps to LVT and RVT cells of whole-number
drive, so nothing was swapped. At the new capacitance the frozen block had +16.1 ps of setup at SS by the
flow's own timing, and repair added hold buffers and resized cells with every unchanged cell held in
place.

==============================  ==================  ==================
Figure                          Frozen              ECO
==============================  ==================  ==================
Banned cells                    0                   0
Cells swapped in place                              0
Cells replaced                                      0
Cells resized                                       174
Cells added (buffers)                               628
Cells moved, removed                                0, 0
Frozen instances in place                           49,804 of 49,978 (99.65%)
Nets rerouted                                       1,585
Router markers                  0                   0
Setup WNS, SS (sign-off)        +24.0               +20.5
Hold WNS, FF (sign-off)         +9.1                +12.8
Hold WNS, SS (sign-off)         +32.1               +37.2
Setup WNS, SS (flow, new cap.)  +16.1               +16.0
Hold WNS, FF (flow, new cap.)   +10.1               +12.5
SLVT share                      0%                  0%
==============================  ==================  ==================

The frozen sign-off column is at the installed kit's capacitance (``signoff_w8.rst``); the ECO's at the
updated one.

Single-cycle loops
------------------

Slack at SS in ps: the frozen block at the installed capacitance (``make loops``), the frozen block
extracted with the updated rules before any repair, and the ECO block (``make loops-eco``).

==========================  ==========  ==================  ==========
Loop                        Frozen      Frozen, new cap.    ECO
==========================  ==========  ==================  ==========
Merge head selector         +202.3      +185.1              +185.1
Insertion stage 1           +98.0       +93.4               +93.4
Insertion stage 2           +71.0       +66.5               +66.5
Insertion stage 3           +102.5      +96.6               +96.7
Insertion stage 4           +91.1       +86.6               +86.4
Insertion stage 5           +105.4      +99.2               +99.2
Insertion stage 6           +75.5       +69.7               +69.7
Insertion stage 7           +89.1       +83.4               +83.4
Emitter push decision       +317.7      +314.7              +314.7
Stage 1 output              +32.7       +27.7               +27.7
Stage 2 output              +26.6       +20.8               +20.8
Stage 3 output              +30.9       +24.4               +24.4
Stage 4 output              +37.4       +32.6               +32.7
Stage 5 output              +35.3       +30.4               +30.4
Stage 6 output              +28.4       +22.6               +22.8
Stage 7 output              +38.1       +30.8               +30.8
==========================  ==========  ==================  ==========

The added capacitance costs each loop 3 to 17 ps and each stage output 5 to 7 ps, and the ECO's
repair left them as they were, since none was below its margin.

Worst paths
-----------

``make paths-eco`` on the ECO database at the new capacitance (ten worst endpoints, flow's timing):

.. code-block:: text

   setup slow 16.0 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[32]
   setup slow 20.3 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[35]
   setup slow 20.8 ps  u_merge.g_stage[2].u_stage.feedback[1] to u_merge.g_stage[2].u_stage.out_data[169]
   setup slow 20.9 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[38]
   setup slow 21.2 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[3]
   setup slow 22.0 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[28]
   setup slow 22.2 ps  u_merge.g_stage[2].u_stage.feedback[1] to u_merge.g_stage[2].u_stage.out_data[239]
   setup slow 22.2 ps  u_merge.g_stage[2].u_stage.feedback[1] to u_merge.g_stage[2].u_stage.out_data[240]
   setup slow 22.7 ps  u_merge.g_stage[2].u_stage.feedback[1] to u_merge.g_stage[2].u_stage.out_data[176]
   setup slow 22.8 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[7]
   hold fast  12.5 ps  ahb_haddr[4] to u_regs.transfer_index[2]
   hold fast  12.9 ps  u_merge.u_selector.group_data[218] to u_merge.u_selector.group_data[187] (SI)
   hold fast  13.0 ps  u_bitonic.group[206] to u_bitonic.group[73] (SI)
   hold fast  13.9 ps  u_bitonic.stage_second[1] to u_bitonic.stage_second[0] (SI)
   hold fast  13.9 ps  u_bitonic.stage_second[45] to u_bitonic.stage_second[226] (SI)
   hold fast  14.1 ps  u_bitonic.stage_first[115] to u_bitonic.stage_first[215] (SI)
   hold fast  14.5 ps  u_bitonic.stage_first[113] to u_bitonic.stage_first[54] (SI)
   hold fast  14.7 ps  u_bitonic.stage_first[114] to u_bitonic.stage_first[18] (SI)
   hold fast  14.7 ps  u_bitonic.group[83] to u_bitonic.group[23] (SI)
   hold fast  14.9 ps  u_bitonic.stage_second[3] to u_bitonic.stage_second[95] (SI)

The paths from the bitonic register ``stage_second[1]``, which reaches many bits of the run word,
and insertion stage 2's output path are the first to lose margin to the added capacitance. Next to try,
if a later update takes more: a second copy of that register, as the insertion stages have for
their loops, which is an RTL change and would come as a patch in eco/.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, logic, clock_tree: 0 changes)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed (VDD 1.13%, VSS 1.30%)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bvhb_eco: run once with --record, and commit it
   SIGNOFF FAIL bvhb_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed. The ECO's figures were then recorded with ``--record`` in a second
full run, and the ECO views were built after this run started, so its rebuilt check had no entry yet.
Both are judged again by the release gate (``signoff_release.rst``).

The own checks (``make eco-check``): no banned cell in the ECO netlist, 99.65% of frozen instances in
place, SLVT 0.0%, and each refused its failing case (an SLVT flop, 2 of 10 cells moved, a netlist 50% SLVT).

What was not checked
--------------------

- No banned cell existed to swap, so the swap and replacement steps ran on this block with nothing to do.
  They were exercised on an earlier routed block into which 235 SLVT scan flops and 174 fractional-drive
  cells had been put: all 409 were found and replaced, the router left no marker and 99.17% of cells
  stayed in place; that block was not signed off.
- The retry of the detailed route after a pin without access point (DRT-1231) was never needed, so it is
  untried.
