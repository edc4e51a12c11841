Revision C ECO
==============

Revision C makes the error clear restart the chunk count: a write of
ERROR_CLEAR with bit 0 set clears ERRORS and CHUNKS, keeps LATENCY, and STATUS[31:24]
reads 2 (`Interface <interface.rst>`_, section Revision C). It is a metal-only
change on revision B's routed database (``make revc``). Every instance of
revision B, fill included, keeps its master, place and orientation. The change
uses eight of revision B's spare cells, its revision tie cells, and new wires
and vias. The RTL and bench changes are the patches ``eco/revc_rtl.patch`` and
``eco/revc_tb.patch``, which make applies after revision B's to copies of
``rtl/`` and ``tb/``. Use revision C's views (``views/revc/``) and its GDS and
netlist from ``make revc`` in place of revision B's.

Register map
------------

============================  ==================  ==================
Item                          Revision B          Revision C
============================  ==================  ==================
ERROR_CLEAR write, [0] = 1    clears ERRORS       clears ERRORS and CHUNKS
Completion on the clear edge  counted             counted, CHUNKS reads 1
LATENCY                       kept by a clear     kept by a clear
STATUS[31:24]                 1                   2
============================  ==================  ==================

Gates used
----------

The gate list comes from ``make revc-plan`` (``scripts/revc_plan.py``), which
traces the whole cone of each counter bit in revision B's routed netlist. The
reset enters the counter's own logic on 22 pins of five nets: three carry
"not reset" (13, 1 and 1 pins), one carries the reset (2 pins) and one is the
load enable (5 pins), which also loads LATENCY. Each of these pins moves to a
net that also carries the clear, the counter gets an enable of its own, and
bit 0 takes the completion on the clear edge. The plan was evaluated from the
cells' functions before any wire was drawn, against revision C's function on
9,216 counts (1,024 of them carry-heavy) with LATENCY unchanged, and against
all 13,977 endpoints of revision C's synthesis. It gave no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 52 24 14 10

   * - Function
     - Spare
     - Group, distance
     - Loads
   * - The clear, from the existing "not clear"
     - ``spare_west_1_inv_0``
     - west 1, 13 um
     - 2
   * - Neither reset nor clear, from the reset synchronizer's output
     - ``spare_merge_0_nor2_0``
     - merge 0, 11 um
     - 14
   * - The same, a second copy for the two smaller entry nets
     - ``spare_merge_0_nor2_1``
     - merge 0, 4 um
     - 3
   * - Clear or reset
     - ``spare_merge_0_inv_0``
     - merge 0, 8 um
     - 3
   * - The counter's own enable, inverted
     - ``spare_merge_0_nand2_0``
     - merge 0, 5 um
     - 1
   * - The counter's own enable
     - ``spare_merge_0_inv_1``
     - merge 0, 10 um
     - 5
   * - Bit 0 inverted: AOI22 of the load enable with clear or reset, and of the released next state
     - ``spare_merge_0_aoi22_0``
     - merge 0, 14 um
     - 2
   * - Bit 0's next state (a NAND2 with both inputs joined)
     - ``spare_merge_0_nand2_1``
     - merge 0, 10 um
     - 1

The distance is from the group's centre to the centre of the pins that the
gate joins. The nearest group, merge 0, gives seven gates and holds only its
XOR2, its buffer, its OAI22 and its flip-flops afterwards. Its third inverter is its
second NAND2 with both inputs on one net. The "neither reset nor clear" gates
read the reset synchronizer's own output, because taken from a leaf of the reset
buffer tree they arrived 225 ps later and the upper count bits missed setup
by 167 ps (run record, section Plan).

Pins and nets
-------------

- 25 pins moved: the 22 entry pins, bit 0's D input, and the revision's two
  multiplexer inputs, which swap tie cells (bit 0 to the low tie cell of bit 1,
  bit 1 to the high tie cell of bit 0), so that STATUS[31:24] reads 2.
- 15 spare input pins were lifted off their group's tie net. The other inputs
  of the used groups stay tied.
- 22 nets rerouted: 8 new nets, 13 nets whose pins changed (the two groups'
  tie nets among them), and one neighbour, ``u_control.revb_181_``, that the
  router moved to clear a spacing violation.

Masks changed
-------------

The new wires stay on M2 to M5 (the router's top layer was set to M5), and the
rerouted reset nets lose a few M6 shapes, so these layers change:

==========  =================  ===============
Layer       Shapes removed     Shapes added
==========  =================  ===============
M1, V1      51                 59
M2          222                268
V2          72                 99
M3          183                272
V3          37                 70
M4          77                 176
V4          11                 40
M5          30                 62
V5          5                  0
M6          8                  0
==========  =================  ===============

V6, M7, V7, M8, V8 and M9 are unchanged, as are the power and ground wiring on
every layer and every cell. Sign-off's [frozen] table holds base_layers and the
power layers (``signoff/bvhb_revc.toml``).

Spares left
-----------

=======  ======  ===========  ======  ======
Column   Groups  Spare cells  Used    Left
=======  ======  ===========  ======  ======
West     10      140          1       139
Merge    25      350          7       343
Emitter  10      140          0       140
East     5       70           0       70
Total    50      700          8       692
=======  ======  ===========  ======  ======

All 100 spare flip-flops are left, and every unused spare is still tied and
open (``make spares-check-revc``). A later change that needs a fabric flip-flop
or a new synchronizer cannot be made in metal only, because every spare
flip-flop hangs on core_clk.
