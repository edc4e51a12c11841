Revision B ECO
==============

Revision B widens CHUNKS to 32 bits and puts the revision number in
STATUS[31:24] (`Interface <interface.rst>`_, section Revision B). It was made
as a functional ECO on the routed kit-update database (``make revb``), so the
floorplan, the macro placement, the power grid and the clock tree of the
kit-update level stay as they were. The RTL and bench changes are the patches
``eco/revb_rtl.patch`` and ``eco/revb_tb.patch``, which make applies to copies
of ``rtl/`` and ``tb/``. This page lists what the ECO changed, for you as the
integrator. Use revision B's views (``views/revb/``) and its GDS and netlist
from ``make revb`` in place of the kit-update level's.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Revision B against the kit-update database
   * - Registers
     - CHUNKS[31:0] in place of [15:0]; STATUS[31:24] reads 1
   * - New flip-flops
     - 48: ``u_control.chunks_done[31:16]`` and
       ``u_status_handshake.hold_data[53:38]`` on core_clk,
       ``u_status_handshake.destination_data[53:38]`` on fab_clk
   * - Cells added for the function
     - 240: 192 gates of the changed cones (8 of them the revision tie
       cells ``u_regs.u_revision.*``) and the 48 flip-flops. Repair sized
       up 10 of the gates, all in the control unit
   * - Cells added by repair
     - 155: 124 setup buffers (after routing), 22 hold buffers (21 before
       routing, 1 after), 3 slew buffers and 6 tie cells that repair gave
       single loads of the new cones
   * - Cells removed
     - 14: 2 gates of the old read multiplexer, 9 tie cells of the bits that
       read 0 in the released levels, 3 hold buffers on moved scan links
   * - Cells resized
     - 35 released cells, 34 of them after routing: 3 gates of the bitonic
       unit, 9 of the merge unit, 22 buffers and inverters of the frozen
       layout's repair and 1 hold buffer of the kit-update ECO. Each took
       another width, and 20 moved to a legal place
   * - Start instances at their place
     - 50,557 of 50,606 (99.90%)
   * - Nets rerouted
     - 854 (sign-off's count)
   * - Scan chains
     - core_clk: 11 of 858 and 4 of 859 (13 of 856 and 2 of 857 before);
       fab_clk: 72 (56 before); 94 scan links stitched again
   * - Spare cells
     - 700 in 50 groups, counted apart from the design's cells
   * - SLVT share, banned cells
     - 0%, none

The patch was found by comparing the released and the patched synthesis
netlists endpoint by endpoint. Exactly 64 endpoints changed:
``ahb_hrdata[31:16]`` and the D inputs of the 48 new flip-flops. Their cones
were copied into the database next to the cells that they connect to.
A repair round then ran before routing and, because the new nets have no
wires until they are routed, a second one after routing. Repair works on the
whole design, not only on the new cones. It can resize any cell and add
buffers on any net, and it never uses a banned cell. Placement is held only
during legalization, which locks every released cell that still stands at its
place with its starting width while the new and resized cells are legalized,
so no other cell moves. The round after routing made 125 of the 155 repair
cells and 34 of the 35 resizes, in the bitonic and merge units as well as in
the control unit. The 16 new counter bits and the 16 new hold bits sit
at the south edge of the merge column, and the 16 new copy bits beside the
register slave. Each new flip-flop hangs on a leaf of the released bits of
its own register, so the clock tree keeps its buffers, and its only new sinks
are the 48 new flip-flops and the 100 spare flip-flops.

Spare cells
-----------

Each group holds two INVx1, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1,
one XOR2x1, one BUFx2 and two DFFHQNx1, with one TIELOx1 that ties every
spare input and one TIEHIx1 with its output open. The groups stand on a grid
of at most 28 um pitch in every logic column, with at least each column's
share of the logic, so that a change of up to ten gates and two flip-flops
finds a group within 20 um of any register (19.6 um at the farthest register,
``make spares-check``). The spare flip-flops hang on the nearest core_clk
leaf, so a later metal-only change finds them clocked. They are outside every
scan chain.

============  ======  ======  ======  =======  ======  ======
Column        West    Merge   Centre  Emitter  East    Total
============  ======  ======  ======  =======  ======  ======
Groups        10      25      0       10       5       50
Spare cells   140     350     0       140      70      700
Design cells  10,130  29,835  2       10,797   211     50,975
============  ======  ======  ======  =======  ======  ======

The east column holds 0.4% of the logic but five groups, because every
register there needs a group within 20 um. The centre column is a 1.9 um gap
between two macro columns and gets none.

What did not change
-------------------

- The outline (228.96 x 115.56 um), the pins, their layers and order, and the
  abstract's pin shapes
- The macro placement, the power grid and the bump model
- The clock tree's buffers and their places
- The port budgets and the timing modes (functional, scan shift)

Timing and power
----------------

Sign-off times revision B with the kit update's extraction rules
(``signoff/bvhb_revb.toml``, run ``signoff_revb`` in runs/signoff_revb.rst).

============================  ==================  ==================
Figure                        Kit-update level    Revision B
============================  ==================  ==================
Setup, SS                     +20.5 ps            +16.4 ps
Hold, FF                      +12.8 ps            +12.8 ps
Hold, SS                      +37.2 ps            +37.2 ps
Static IR drop                1.30%               1.30%
Power, workload at TT         82.1 mW             82.3 mW
Cell area                     8,555.5 um2         8,684.8 um2
============================  ==================  ==================

The worst setup path is unchanged logic in the bitonic unit, and it ends at
the same register as the kit-update level's worst bitonic path. It has 8.7 ps
less than there, because the repair round after routing sized up an inverter
that loads it (revision B ECO run record, section Bitonic run word). The new
counter's carry into bit 29 has +41.2 ps. The revision B cell area includes
the spare cells. Power and IR drop rest on typical-only SRAM views and are estimates.
