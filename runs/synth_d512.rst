Derivative bvhb_512: synthesis
==============================

``make synth VARIANT=512`` synthesized the derivative's patched copy (``build/d512_sources``, made by
``make d512-sources`` from rtl/ with the revision B, C and D patches and d512/rtl.patch) with revision D's
settings: the slow corner in LVT and RVT, registers kept by name and polarity, units kept apart, no
fractional drive, no cell that the kit update bans, and the clock gates instantiated through
``bvhb_clock_gate``. The synthesis reads the 64x256 and the 256x128 in place of the block's macros.

========================  ==================  ==================
Figure                    Revision D          bvhb_512
========================  ==================  ==================
Cells, macros apart       39,312              38,496
Registers                 12,946              12,457
Clock gates               68                  65
Area with macros          11,834.5 um2        10,532.9 um2
Macro area (Liberty)      5,503.8 um2         4,410.8 um2
Cell area                 6,330.7 um2         6,122.2 um2
Scan netlist at start     7,290 um2           7,045 um2
========================  ==================  ==================

The derivative loses 489 registers (a key bit and an index bit in every stack entry and bitonic stage, and
one stack entry) and three clock gates, because the box store's four bank gates become the one gate of its
single macro. The scan netlist of the first placement holds 7,045 um2 of cells against the plan's 7,000, so
the planned outline stands: it starts at 53.2% (``make floorplan-check-d512``), and the specification's
floorplan figures needed no change.

The synthesis estimate shows the core reset synchronizer's output to ``ing_ready`` 35 ps short, as in
revision D's synthesis (34 ps); layout buffers that net and sign-off times it with margin. ``make
equivalence VARIANT=512`` proved the netlist equal to the derivative's RTL with ``scan_en`` held at 0 (no
difference found, exit 0), with the three macros compared at their pins.

The block's constraints named the block's two macros for their derate, and the synthesis log check stopped
the first run on four lines that matched nothing. The derates now loop over the four macros and apply to
those that the level links, which leaves the block's constraints as they were.
