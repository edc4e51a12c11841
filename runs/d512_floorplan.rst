Derivative bvhb_512: floorplan candidates
=========================================

The derivative's floorplan script (``flow/floorplan_512.tcl``) reports two candidates on the synthesized
scan netlist before the first placement, and then places the one that ``FLOORPLAN_CANDIDATE`` names. The
figures below are from ``make place VARIANT=512`` at commit e7c80d3 (the lines that begin with
``floorplan:`` in ``build/bvhb_512/place/hooks.txt``). The stacked candidate is the plan's: both key
buffers in one column west of centre with their pins facing east, the key unit and the box-store write
stage west of it, and the emitter and the box store at the east edge. The split candidate keeps the
block's order: buffer A west of the merge unit facing east, buffer B east of it facing west.

.. code-block:: text

   floorplan: stacked merge   column  45.3 to 154.2 um, cells  5242 of 10239 um2 free, 51.2%
   floorplan: stacked buffer B + buffer A, x 12.1 to 45.3, y 6.5 to 100.5, 180 nets cross, M6 1100 usable of 1469 tracks (16%)
   floorplan: stacked buffer B + buffer A crossing buses: u_box_store.write_stage to u_box_store 106, u_key to u_bitonic 52, u_key to u_control 15, ...
   floorplan: stacked box store, x 189.2 to 205.9, y 10.8 to 94.8, 98 nets cross, M6 983 usable of 1312 tracks (10%)
   floorplan: stacked box store crossing buses: u_emitter to pins 96, top to pins 2
   floorplan: stacked buffer A  rd_out y  53.8 to  66.0, M4 256 pins on 256 tracks (100%), M5 escape 13.0 um wide, M6 143 usable of 191 tracks over it
   floorplan: stacked pin edge at x 45.3, 4 dense bands whose escapes take 74.0 um of M6, 29.7 um left with 347 usable M6 tracks for 180 crossing nets (52%)
   floorplan: split   merge   column  63.9 to 111.9 um, cells  4083 of  5648 um2 free, 72.3%
   floorplan: split   buffer A, x 30.7 to 63.9, y 30.2 to 77.0, 384 nets cross, M6 547 usable of 731 tracks (70%)
   floorplan: split   buffer B, x 111.9 to 145.1, y 30.2 to 77.0, 419 nets cross, M6 547 usable of 731 tracks (77%)
   floorplan: split buffer B crossing buses: u_merge to u_emitter.u_fetch 240, u_box_store.write_stage to u_box_store 106, top to u_emitter 47, ...
   floorplan: stacked candidate misses 0 of its figures, chosen
   floorplan: split candidate misses 1 of its figures

==================================  ====================  ====================
Figure                              Stacked (chosen)      Split
==================================  ====================  ====================
Merge column cells / free area      51.2%                 72.3% (over 60%)
Nets across the buffer column(s)    180                   384 and 419
M6 over the crossing, in use        16%                   70% and 77%
Nets across the box-store column    98 (node output 96)   98 (node output 96)
Dense 256-pin bands on a pin edge   4 on one edge         2 on each of two
M6 left beside the bands            29.7 um, 52% in use   62.1 um, 53% and 58%
==================================  ====================  ====================

Every 256-pin band of a 64x256 fills all of its 256 M4 tracks, so each needs a 13.0 um M5 escape and
21.9 um of M6 in front of it. The split candidate spends a second pin edge with its channels on the merge
column, which then starts at 72%, and the fetch's 240 read-data nets cross buffer B. The stacked candidate
is chosen. Buffer B is turned by 180 degrees and buffer A mirrored, so that the four bands meet in the
middle of the column and both ends of the column (9.6 um each) stay free of bands for the buses that
cross it. The box-store write bus, the key stream and the node output are the only wide crossings, as the
review expected, and the node output's 96 nets across the box store use 10% of the M6 over it.

Each band has a placement blockage in front of it, as wide as its M5 escape plus the halo, and the rows
under the four blockages are cut (274 rows), because the tap step left end caps inside them. A first
global route stopped with 505 pins of buffer B without access: turned by 180 degrees, a 64x256 puts its
pins half an M4 pitch off the tracks. The script now moves such a macro up to the next track (0.024 um),
and the floorplan check holds the pins, not the foot, to the tracks, with a failing case.

The placed scan netlist starts at 53.2% of the core (7,045 um2 of cells and 4,517 um2 of macros in
21,723 um2), and ``make floorplan-check-d512`` passes its 37 checks; its selftest refuses settings at 55%,
a cell in buffer B's read escape channel, and buffer B half a pitch off the tracks.

After placement 201 nets cross the buffer column (156 of them on M6, 10% of its tracks) and 123 the box
store (``scripts/column_crossings.py``), against the 180 and 98 of the report: the report counts nets
between units on either side of a column, and placement also puts about 900 cells, most of them ingest
port buffers and part of the key unit, west of the column. Not checked: a candidate with the buffers side
by side facing north or south, which the grid cannot reach, because the macros' M4 supply bars would then
run along the M5 straps.
