Layout at merge width 8
=======================

The width-8 netlist of ``synth_w8.rst`` went through ``make final`` (place, clock tree, global and
detailed route, extraction) on 8 threads twice: first on the outline derived from the synthesized
area, then on the outline derived from the placed area. Times are in ps, setup at SS and hold at FF
unless a row says otherwise, from the flow's own reports.

First outline and the M6 overflow
---------------------------------

The first outline (227.232 x 114.75 um) started at 53.8% utilization. Placement gave +41.1 ps with
ideal clocks. The flow's global route after the tree left one M6 track over in four gcells over the
top bank of buffer A, at its pin edge:

.. code-block:: text

   violation type: Horizontal congestion
   srcs: net:_1252_ net:_1270_ net:net3103 net:u_buffer_a._0847_ net:u_buffer_a._0850_ ...
   comment: capacity:6 usage:7 congestion:1
   bbox = (50.7300, 90.6300) - (51.3000, 91.2000) on Layer -

East-west nets cross a macro column only on M6, and at that edge the bitonic run words meet buffer
A's write multiplexer and its repair buffers. M6 carries no cell or macro pin, so the platform's 25%
reserve for pin access was cut to 15% on M6 alone (``flow/global_route_setup.tcl``). Global route
then had no overflow, and detailed routing ended with no marker.

Outline from the placed area
----------------------------

The width-8 design review (row 21) found that the first outline left out taps and end caps. The
core was derived again from the placed cell area (7,931 um2) and is 226.8 x 113.4 um inside a die of
228.96 x 115.56 um, 53.0% at the start. Its first route ended scan chain 1 on the second bit of
``u_config_sync``'s first stage: the stitch had swapped the last two flops, both first stages. The
stitch now moves the last flop that is no first stage to the end, and the floorplan check passes.

===============================  ==============  ==============  ==============
Figure                           First outline   Second outline  Second, final
                                 (d316199)       (d244a9e)       extraction
===============================  ==============  ==============  ==============
Starting utilization             53.8%           53.0%
Setup WNS, placed (ideal)        +41.1
Global route overflow            4, then 0       0
Setup WNS, SS                    +23.1 (grt)     +25.9 (grt)     +21.0
Hold WNS, FF                     +10.9 (grt)     +10.3 (grt)     +9.1
Hold WNS, SS                                                     +32.3
Setup WNS, FF                                                    +252.2
Router markers                   0                               0
core_clk skew, SS                15.5                            41.7
Cell area with macros (um2)      14,359                          14,322
===============================  ==============  ==============  ==============

The skew of the second outline comes from 233 read-data and bank-control registers of the box store
and of SRAM buffers A and B, which arrive at up to 271 ps against a mean of 238 ps. None of them is
behind a clock gate. They hang below the tree buffer onto whose net the clock stage moves the box-store
macro clock gates, and the gates' wires slow that buffer (doc/integration.rst, clock tree). The port
registers stay within 6.2 ps of the mean. Sign-off's clock check allows 5% of the period (45.5 ps).

Worst paths
-----------

``make paths`` on the second outline (ten worst endpoints, extracted):

.. code-block:: text

   setup slow 21.0 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[32]
   setup slow 24.8 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[35]
   setup slow 25.3 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[38]
   setup slow 25.7 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[3]
   setup slow 26.1 ps  scan_in[3] to u_merge.u_reader.address_a[3] (SI)
   setup slow 26.3 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[28]
   setup slow 26.6 ps  u_merge.g_stage[2].u_stage.feedback[1] to u_merge.g_stage[2].u_stage.out_data[239]
   setup slow 26.9 ps  u_merge.g_stage[2].u_stage.feedback[1] to u_merge.g_stage[2].u_stage.out_data[240]
   setup slow 27.1 ps  u_bitonic.stage_second[1] to u_bitonic.run_write_data[7]
   setup slow 27.5 ps  u_key.beat_box[34] to u_key.key_morton[17]
   hold fast  9.1 ps   scan_in[15] to u_status_handshake.destination_data[36] (SI)
   hold fast  9.8 ps   u_buffer_a.read_data[114] to u_merge.u_queue_b.entry[1076] (SI)
   hold fast 10.1 ps   u_buffer_a.read_data[45] to u_merge.u_selector.group_data[75] (SI)
   hold fast 10.4 ps   u_buffer_a.read_data[23] to u_merge.u_selector.group_data[37] (SI)
   hold fast 10.4 ps   u_emitter.u_stack.stack_child[22][6] to u_emitter.u_fetch.queue_index[1][8] (SI)
   hold fast 10.5 ps   u_buffer_a.read_data[37] to u_merge.u_queue_a.entry[293] (SI)
   hold fast 10.5 ps   u_emitter.u_stack.stack_box[1][42] to u_emitter.u_stack.stack_box[0][23] (SI)
   hold fast 10.5 ps   u_bitonic.stage_first_valid to u_bitonic.stage_first[221] (SI)
   hold fast 10.6 ps   u_buffer_a.read_data[20] to u_merge.u_queue_b.entry[1045] (SI)
   hold fast 10.8 ps   u_buffer_a.read_data[16] to u_merge.u_queue_b.entry[756] (SI)

The setup paths are the bitonic unit's last compare into the run word, fanned out from one select,
and the insertion stages' output paths. The hold paths are scan shift paths between neighbours,
held at the 10 ps repair margin. Next to try, if the ECO needs setup margin: a second copy of the
bitonic select register, as the insertion stages have for their loops.

Single-cycle loops
------------------

``make loops`` at SS, after placement and after routing (second outline):

==========================  ===========  ===========  ==================
Loop                        Placed       Routed       First outline,
                                                      routed
==========================  ===========  ===========  ==================
Merge head selector         +186.2       +202.3       +266.8
Insertion stage 1           +164.7       +98.0        +106.7
Insertion stage 2           +138.5       +71.0        +86.0
Insertion stage 3           +138.6       +102.5       +124.0
Insertion stage 4           +115.5       +91.1        +91.6
Insertion stage 5           +131.0       +105.4       +121.6
Insertion stage 6           +125.4       +75.5        +101.7
Insertion stage 7           +140.8       +89.1        +107.8
Emitter push decision       +329.7       +317.7       +337.2
Stage outputs, worst        +69.9        +26.6        +43.0
==========================  ===========  ===========  ==================

Every loop keeps at least 71 ps and every stage output at least 26.6 ps after routing, above the
20 ps that ``make loops`` demands for the kit update.

What was not checked
--------------------

- The congestion map (``route_w8_congestion_m6.png``, ``make place-image`` on the placed DEF of the
  second outline) is OpenROAD's own global route of M6, whose capacities differ from the router's by
  up to about 6% a layer. It shows buffer A's column as the hottest, as the router did, but the
  router's own report lists only its overflowing gcells, and after the tree there were none. The
  horizontal lines are the M6 supply straps.
- ``route_w8_units.png`` is the routed design of the second outline with cells coloured by unit
  (``make unit-image``), the same picture as the README's.
- These are the flow's figures with one extraction for both corners. Sign-off's are in
  ``signoff_w8.rst``.
