Kit-update ECO
==============

The kit update bans the SLVT flip-flops, latches and clock gates, and every
cell whose drive is not a whole number in every Vt. It also raises the
capacitance per unit length by 10% on M1 to M5. It was applied by script to
the frozen routed block (``make eco``), whose RTL, constraints and floorplan
did not change. This page lists what the ECO changed, for you as the
integrator. Use the ECO level's views (``views/eco/``) and its GDS and netlist
from ``make eco`` in place of the frozen ones.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - ECO against the frozen block
   * - Banned cells found and replaced
     - None. The frozen block holds only LVT and RVT cells of whole-number
       drive, so no cell was swapped.
   * - Hold buffers added
     - 628
   * - Cells resized by repair
     - 174
   * - Cells moved or removed
     - None
   * - Frozen instances at their frozen place
     - 49,804 of 49,978 (99.65%)
   * - Nets rerouted
     - 1,585 of about 51,000
   * - SLVT share
     - 0%

The ECO's repair added the buffers for hold and resized cells for setup and
slew at the new capacitance, with every unchanged cell held in place.

What did not change
-------------------

- The outline (228.96 x 115.56 um), the pins, their layers and order, and the
  abstract's pin shapes
- The macro placement, the power grid and the bump model
- The clock trees, including the SRAM clock taps
- The logic: sign-off proves the ECO netlist equal to the RTL. The update
  changed no RTL and no test, so the ECO applies no patch.
- The port budgets and the timing modes (functional, scan shift)

Timing at the new capacitance
-----------------------------

Sign-off times the ECO with the updated extraction rules
(``signoff/bvhb_eco.toml``, run ``eco_w8`` in runs/eco_w8.rst).

============================  ================  ================
Figure                        Frozen block      ECO
============================  ================  ================
Setup, SS                     +24.0 ps          +20.5 ps
Hold, FF                      +9.1 ps           +12.8 ps
Hold, SS                      +32.1 ps          +37.2 ps
Port register skew, SS        5.8 ps            5.8 ps
Static IR drop, VDD / VSS     1.13% / 1.30%     1.13% / 1.30%
Power, workload at TT         82.0 mW           82.1 mW
============================  ================  ================

The single-cycle loops keep their margin at the new capacitance. On the ECO
database the worst insertion-stage loop has +66.5 ps and the worst stage output
+20.8 ps at SS (``make loops-eco``). Power and IR drop rest on typical-only
SRAM views and are estimates.

The updated kit
---------------

``make eco-kit`` writes the updated kit from the installed platform into
``build/eco/kit/``. It raises the RC settings of M1 to M5 and the capacitance
of the extraction rules by 10%, and lists 315 banned masters (42 SLVT
sequential cells, 69 fractional-drive cells in each of the four Vt, three of
them in both classes). The installed technology LEF has no capacitance
statement, so its copy is unchanged. The ECO's sign-off reads the generated
extraction rules and LEF, and the ECO's views were extracted with them.
