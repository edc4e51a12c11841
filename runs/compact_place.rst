Compact derivative: placement
=============================

Each placement is ``make place VARIANT=compact`` on 8 threads, on the updated kit, with the
derivative's netlist (the frozen block's, see runs/compact_route.rst) and ``PLACE_DENSITY`` 0.64.
Timing is the placed design at SS with ideal clocks, scan flip-flops, clock gates, 5% OCV and 27 ps
of setup uncertainty, from the flow's placement report. The classes are those of
``flow/grade_path_classes.tcl`` run on the placed database with ``constraints/bvhb.sdc``.

Three placements
----------------

===================================  ===============  ===============  ===============
Figure                               First            Second           Third (d5b4e04)
===================================  ===============  ===============  ===============
Floorplan                            one density      west at 45%,     as second
                                                      region
Pin fields                           release 1.0's    release 1.0's    scaled with
                                     ends             ends             the edges
Setup WNS at SS (ps)                 -53.1            +0.5             -46.7
Setup TNS at SS (ps)                 -2,431.7         0                -309.5
Failing endpoints, class             101, bitonic     none             11, control to
                                     run word                          emitter stack
Bitonic run word class (ps)          -53.1            +32.1            +45.7
Worst single-cycle loop (ps)         +137.9           +127.8           +67.6
Hold WNS at FF (ps)                  -8.5             -10.7            -10.4
Bitonic cells east of buffer A       2,066 of 6,501   under 5%         under 5%
Nets across buffer A (guides)        584              334              358
Nets across buffer B (guides)        382              487              480
Global-route overflow at the end     0                0                0
Tightest area                        93%, buffer A    90%, buffer B    90%, buffer B
                                     west edge        south channel    south channel
Utilization placed                   63.7%            63.8%            63.8%
===================================  ===============  ===============  ===============

The first placement's only failing class was the bitonic network's run words. A third of its cells
were placed east of buffer A, so its two compare levels a cycle were split by the macro column
(runs/compact_floorplan.rst). The second floorplan sizes the west column for 45% and keeps the key
unit and the bitonic network in it by a region, and every class then met at placement. Hold
misses before the tree are the SRAM write inputs (50 ps of macro hold) and scan inputs, which the
tree stage repairs.

The third placement differs from the second only in the pin fields, whose ends now scale with
each edge, so that every pin is within 0.06 um of its scaled place. The ingest and node fields
moved by up to 0.7 um, and the placement that followed sent 11 endpoints of one register, the chunk
size in the control unit, 234 um east to the emitter stack's level counter (-46.7 ps, just over 5%
of the period). That register also feeds the key unit at the west edge. The tree stage's repair
buffers the wire, and the same design then has +30.4 ps at the tree, +37.7 ps at global route and
+40.5 ps after routing (runs/compact_route.rst). The loops and the bitonic class kept their margin.

.. code-block:: text

   classes: setup at slow, 11 failing endpoints
   classes: setup  other, ends in u_emitter  11  -46.7  -309.5  u_control.chunk_size[7]$_SDFFE_PP0P_/QN  u_emitter.u_stack.current_level[0]$_DFFE_PP_/D
   classes: worst bitonic run word  45.7  u_bitonic.stage_second[0]$_DFFE_PP_/QN  u_bitonic.run_write_data[19]$_DFFE_PP_/D
   classes: worst clock-gate enable  620.5  u_box_store.chip_enable[2]$_DFF_P_/QN  u_box_store.u_clock_gate2.u_icg/ENA

Congestion
----------

.. image:: compact_place_congestion_m6.png

M6 congestion of the third placement (``make place-image VARIANT=compact``), macros outlined. The
horizontal lines are the M6 power straps. The buffer A column (left) and the buffer B and box-store
pair (middle) carry 60 to 80% of their M6 tracks over the stacks, and the box-store banks 2 and 3
(right) carry the node output over their middle. The hot spots are the mouths of buffer B's end
channels and the north end of buffer A, where nets round the stacks meet. No gcell edge overflows
once the global router's congestion passes end.

.. code-block:: text

   column x (um)          nets       M2       M4       M6  M6 tracks   M6 use
   22.5 to 39.2            358        8       13      291       1370    20.7%
   115.3 to 132.1          480       28       23      236       1370    15.6%
   133.9 to 150.6          321        6       11      172       1319    11.5%
   189.6 to 206.4          153        1        1      133       1319    10.0%

Buffer B carries more crossings than the floorplan counted (480 against 393), because about 1,760
merge cells, mostly the two read FIFOs, were placed east of buffer B and the box-store pair, in the
emitter column. M6 over buffer B is still 16% used, and the merge loops kept at least 67.6 ps at
placement and 137.3 ps after the ECO at SS (runs/compact_route.rst), so this was left as it is.

Not checked
-----------

The third placement was judged by its tree and global-route figures rather than placed again. No
fence holds the merge FIFOs in their column.
