Design review
=============

The plan was reviewed against the requirements before design work started,
and again after the first fixes. The rows from 20 on come from a review of
the width-8 plan and the changed merge RTL, and the rows from 22 on from a
review of the clock plan of the speed grade bvhb_1200 (specification, speed
grade), which changes no RTL. Each row gives a failing case that the review
worked through, its severity, the fix in the design, the test or run that
covers it, and its state. A row is planned until its run exists, and open
while its run misses a bound. Testbench runs are named by their ``+test``
argument. At ``MERGE_WIDTH`` = 8 every run of the testbench passes in the
sign-off bench run at 5108904 (``workload``, ``sizes``, ``sorted``,
``random`` with two seeds, ``core_reset``, ``fabric_reset``, ``ahb`` and
``errors``). The model tests and every unit test in ``tests/unit/`` pass in
``make ci`` at commit 2a20ab2, the merge unit test with the loop copy of the
feedback register.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 26 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - In passes 1 and 2 a merge is only two or four groups long, so the next
       merge's last group overwrote a stage's single drain register before the
       last word was formed. 12 of 1,024 keys were lost after seven passes.
     - Serious
     - Stage s drains through W - 1 - s delay registers (21 records at
       W = 8, 3 at W = 4)
     - ``test_single_drain_register_is_detected`` and ``test_model_sorts`` in
       the model tests. The merge unit test compares every pass with a
       software merge and fails on a copy with one drain register a stage.
       ``+test=sorted`` and the node stream check of every run.
     - Passing
   * - 2
     - At W = 5 to 7 a group does not divide the 8-record run word, and the
       chunk period at W = 4 (about 4,500 cycles) broke the fixed 3,700 bound.
     - Serious
     - ``MERGE_WIDTH`` is 4 or 8, and 5 to 7 stop elaboration. The block is
       built at W = 8, whose bounds are the sign-off limits of 3,200 and
       3,700 cycles.
     - ``tests/elab/run.sh`` (5 to 7 stop elaboration, 4 and 8 elaborate).
       ``test_latency_and_period_within_limits`` at W = 4 and 8.
       ``+test=workload`` at W = 8 gives 3,101 and 3,613 cycles.
     - Passing, 99 cycles under 3,200 and 87 under 3,700
   * - 3
     - With N = 9 the last group held one new key and seven stale ones, so a
       key was lost and another doubled. Every N not a multiple of 8 was hit.
     - Serious
     - On ``ing_last`` the bitonic unit forces its unused inputs to the pad key
     - ``+test=sizes`` (N = 1, 2, 3, 7, 8, 9, 600, 1,000, 1,001, 1,023,
       1,024) and ``test_model_sorts``
     - Passing
   * - 4
     - The phase register went idle on the first reset edge and closed the
       unit clock gates, so the merge and emitter state behind them was never
       reset and the first chunk wrote unknown values into buffer B.
     - Serious
     - Every clock gate is enabled while its domain is in reset, and a reset
       lasts at least 4 cycles with the clock running
     - Four-state reset check ``tests/xcheck/run.sh``, which also fails on a
       copy without the reset of the control state. ``+test=core_reset``
       (reset while the gated units are idle).
     - Passing
   * - 5
     - A fabric reset returned the clear toggle to 0, which the core took as a
       new clear, and a write in the cycle after the reset asserted got OKAY
       and was dropped.
     - Serious
     - Four-phase clear whose reset value means no request. ``fab_rst_n`` is
       the AHB bus reset, so the master is idle while it is asserted.
     - ``+test=fabric_reset`` (mid-chunk, after one and after two clears)
     - Passing
   * - 6
     - 35 functions exist only in fractional drives, and the stock adder map
       placed HAxp5 cells in every 31-bit compare, so the ECO could not remove
       them by resizing.
     - Serious
     - The frozen flow keeps the dont-use of fractional drives and uses no
       adder map with fractional cells. Clock cells use whole drives. The ECO
       swaps SLVT sequential cells in place.
     - ``make banned-cells`` on the synthesized netlist and on the routed
       netlist (``make signoff``), which find no banned cell. The same count
       on the ECO netlist.
     - Passing at W = 8 on the synthesized, the routed and the ECO netlist,
       none of which holds an SLVT or fractional-drive cell
       (runs/signoff_release.rst)
   * - 7
     - Bumps staggered at 40 um a rail gave one rail 15 bumps and the other 10,
       and with the macro power added the drop on the weaker rail reached 3.9%
       to 9.1%.
     - Serious
     - Equal bump rows for both rails, feed points over each pad, M7 straps so
       adjacent strap layers cross, dense M5 over the macros, macro clocks
       gated while idle
     - Sign-off IR drop check on the routed block, with the drop map in
       runs/ir_first.rst
     - Passing at W = 8, whose die holds 17 VDD and 16 VSS bumps: 1.13% on
       VDD and 1.30% on VSS (runs/signoff_w8.rst, estimates on typical-only
       SRAM views)
   * - 8
     - With N = 1,000 an exhausted run tied with an all-pad run in 31 bits,
       and the selector took a group of the next merge.
     - Minor
     - The selector compares {finish, key}
     - ``+test=sizes`` (600 and 1,000) and
       ``test_exhausted_side_loses_to_pad``
     - Passing
   * - 9
     - Every pass-1 run is one group, so reading for the run just consumed
       left nothing to fetch and the selector starved.
     - Minor
     - One FIFO per side, fed from runs 2k and 2k + 1 across run boundaries,
       emptied at each pass start
     - Assertion in the merge queue that no empty FIFO is popped, in every
       simulation. The merge unit test fails on a copy whose FIFOs are one
       word short.
     - Passing
   * - 10
     - More than 1,024 primitives wrapped the index and duplicated keys, and
       ``ing_single`` without ``ing_last`` misaligned later beats.
     - Minor
     - The chunk closes at 1,024 primitives or at ``ing_single``, later beats
       are dropped up to ``ing_last``, and a sticky error is set
     - ``+test=errors`` (1,030 primitives, misused ``ing_single``),
       ``test_too_many_primitives`` and ``test_single_without_last``
     - Passing
   * - 11
     - Sign-off used the kit's own extraction rules, so the ECO would have
       been timed at the old capacitance.
     - Minor
     - The ECO sign-off configuration names the generated rules and LEF
     - ECO sign-off run, whose record shows the rules in use
     - Passing: the ECO is timed with the generated rules, setup +20.5 ps at
       SS against +24.0 ps for the frozen block (runs/eco_w8.rst,
       runs/signoff_release.rst)
   * - 12
     - East-west buses were planned on M5 and M7, which run north to south,
       and M1 to M4 are blocked over the macros.
     - Minor
     - About 370 nets a column cross on M6, or on M2 and M4 around the stack
       ends. M6 straps stay at the stock pitch.
     - Global route of the placed block, and the congestion map over the
       macro columns
     - Passing at W = 8. In the first placement (runs/synth_w8.rst) 513
       nets cross buffer A, 403 of them on M6 (29% of its tracks). Global
       route overflowed by one M6 track at buffer A's pin edge until M6's
       reserve for pin access was cut to 15%, and then had none
       (runs/route_w8.rst).
   * - 13
     - The single-port buffers must finish a pass's writes before the next
       pass prefills, about 20 cycles a pass, not 14.
     - Minor
     - The pass overhead is counted in the latency. It is 20 cycles at W = 8
       and 12 at W = 4, and the model's constants follow it.
     - Merge unit test (148 cycles a pass at W = 8, 268 at W = 4) and
       ``FIGURE latency_cycles`` in ``+test=workload`` (3,101 cycles)
     - Passing, 99 cycles under 3,200
   * - 14
     - A synchronous reset left ``ing_ready`` high for up to one cycle after
       ``core_rst_n`` fell.
     - Minor
     - The handshakes are gated by the synchronized reset, which asserts on
       the same edge as the logic's reset (see row 17)
     - ``+test=core_reset``
     - Passing
   * - 15
     - Two bitonic compare levels in one cycle take about 870 ps in RVT
       against 882 ps available.
     - Minor
     - Three stages of two levels, with LVT cells allowed
     - Placed and routed timing at the slow corner
     - Passing at W = 8. The bitonic unit's last compare into the run word
       is the flow's worst routed path at SS (+21.0 ps, runs/route_w8.rst),
       and sign-off's worst setup is +24.0 ps (runs/signoff_w8.rst).
   * - 16
     - The first AHB access after a fabric reset was answered OKAY but lost,
       because the slave was still held in its synchronized reset after
       ``fab_rst_n`` rose.
     - Serious
     - The address-phase capture registers have no reset, and
       ``ahb_hreadyout`` stays low until the local reset ends. The transfer is
       then performed.
     - ``+test=fabric_reset`` with a write in the first cycle after
       ``fab_rst_n`` rises, and ``+test=ahb``
     - Passing
   * - 17
     - An asynchronous reset assertion drove ``ing_ready`` and ``node_valid``
       into running neighbours, which could sample a changing level.
     - Serious
     - Reset assertion is synchronized too, and the handshakes are gated by
       the synchronized reset
     - ``+test=core_reset`` (no beat accepted and no node valid while the
       synchronized reset is asserted) and the sign-off crossing check
     - Passing in the testbench and in the sign-off crossing check at W = 8
       (runs/signoff_w8.rst)
   * - 18
     - After a core reset during ingest, the rest of the chunk was built as a
       new chunk with wrong indices.
     - Serious
     - A core reset aborts the front end's chunk too. The interface and the
       integration notes state it.
     - ``+test=core_reset`` (reset during ingest, the testbench restarts the
       chunk)
     - Passing
   * - 19
     - A full chunk without ``ing_last`` could drop the whole next chunk, and
       where dropping ended was not stated.
     - Minor
     - ``ing_last`` is mandatory on every chunk's final beat. After an early
       close the block drops beats up to and including the one with
       ``ing_last``.
     - ``+test=errors`` (1,030 primitives, and a full chunk without
       ``ing_last`` followed by another chunk) and
       ``test_full_chunk_without_last_drops_next_chunk``
     - Passing
   * - 20
     - The width-8 review found that each insertion stage's output path, from
       the data copy of the feedback record through the W compares and the
       3-input multiplexers into ``out_data``, is as deep as the old loop and
       drives select nets of 33 and 60 loads, while the plan budgeted only the
       loop. A stage estimate at SS without wires gave +27 ps in RVT after
       sizing, against +177 ps for the loop.
     - Moderate
     - The path is not a loop, so repair can size and buffer it. It is
       reported with the loops and held to the same margin for the kit
       update.
     - ``make loops`` (insertion stage 1 to 7 output, after placement and
       after routing at SS) and sign-off's setup check of the ECO at the new
       capacitance
     - Passing after routing at W = 8, see runs/route_w8.rst
   * - 21
     - The width-8 review found that the outline was derived from the
       synthesized cell area and an estimate of the scan swap, which leaves
       out taps and end caps (about 200 um2), so the floorplan check measured
       53.8% starting utilization against the 53% stated.
     - Minor
     - The core is derived from the cell area that the first placement
       measured (7,931 um2 with scan flops, taps and end caps), 25,715 um2
       and a die of 228.96 x 115.56 um.
     - The floorplan check's starting utilization in CI (``make
       floorplan-check``)
     - Passing, see runs/route_w8.rst
   * - 22
     - The grade review found that the macros' clock offset (15 to 45 ps
       ahead at SS) would alone exceed the skew bar of 41.65 ps if the macro
       clock pins were counted, and that at FF the offset shrinks to about
       0.6 of its SS value, leaving each register-to-SRAM path about 49 ps
       of its own delay to meet the SRAMs' 50 ps of hold.
     - Major
     - None needed for the skew: sign-off's skew and port figures count
       register clock pins only, not macros. The SRAM input hold is timed at
       every corner with the macros' own arrival, and hold repair pads what
       the smaller offset leaves.
     - Sign-off's hold check of the grade at FF and SS (every SRAM input pin
       among its endpoints) and ``clock_skew_ns``; the flow's clock report
       lists each macro's offset at SS and FF
     - Passing, see runs/signoff_1200.rst and runs/grade_1200_route.rst
   * - 23
     - The grade review found that delaying the fabric tree by about 91 ps
       at FF and 150 ps at SS moves the fabric insertion that the cluster top
       balances to, so a top closed against release 1.0 would lose that much
       on the AHB paths, and that the trees still differ by 15 ps at SS in
       shift mode.
     - Moderate
     - The integration notes give the grade's fabric and core arrivals at SS
       and FF and ask the top to balance ``fab_clk`` to the grade's own
       arrival. The remaining 15 ps at SS is met by hold repair in shift
       mode.
     - doc/integration.rst (speed grade); sign-off's shift-mode hold of the
       grade at SS and FF; the Liberty views carry the insertion in their
       arcs
     - Passing, see runs/signoff_1200.rst
   * - 24
     - The grade review found that the plan's hand-off list named no GDS or
       pin order, and did not say whether the Liberty views carry the clock
       insertion that the budgets count from.
     - Minor
     - None needed: ``make views-grade`` writes the GDS, netlist, SPEF at
       each corner, SDC by mode, LEF, Liberty at SS, TT and FF and the pin
       order, and the timing models' arcs include the insertion delay.
     - ``make views-grade`` (views-check refuses a missing view and a view
       whose clock-to-output differs from the block's) and sign-off's
       ``rebuilt`` check of the committed LEF, Liberty and pin order
     - Passing in the release 1.1 gate
   * - 25
     - The grade review found that the plan reported setup only at SS and
       hold only at FF, leaving out shift mode and the other corners, where
       the new SRAM and scan cases of rows 22 and 23 lie.
     - Minor
     - The sign-off record gives the worst setup and hold of both modes at
       SS, TT and FF.
     - runs/signoff_1200.rst
     - Passing
   * - 26
     - The grade review found the macro masters named ``fakeram7_128x64`` and
       ``fakeram_256x64`` and took the differing prefixes for a misspelling
       that would make a query by master name match nothing.
     - Minor
     - None needed: both are the kit's own master names.
     - The floorplan check's macro count and placement in CI
       (``make floorplan-check``, 12 macros)
     - Passing
