Design review
=============

The plan was reviewed against the requirements before design work started, and
again after the first fixes. The rows from 20 on come from a review of the
width-8 plan and the changed merge RTL, and the rows from 22 on from a review
of the clock plan of the speed grade bvhb_1200 (specification, speed grade),
which changes no RTL. Rows 27 to 30 are findings 16 to 19 of the review of the
plan with the compact derivative bvhb_compact, and rows 31 to 36 come from a
second review of the derivative's floorplan plan (specification, compact
derivative) by a reviewer who read only the requirements and that plan. Rows
37 to 41 are findings 20 to 24 of the review of the revision B plan
(specification, revision B), which read the requirements, the whole plan and
the released interface, specification and registers. Rows 42 and 43 come from
the review of release 1.2. Row 44 is finding 25 of the review of the
revision C plan (specification, revision C), which read the requirements, the
whole plan, the released interface, control and register RTL, revision B's
patches and record, and revision B's routed netlist and DEF, and evaluated
the counter's cones from the cells' functions. Rows 45 to 48 are findings 26
to 29 of the review of the revision D plan (specification, revision D),
which read the requirements, the whole plan, the released stack, clock gate
wrapper and synthesis settings, revision C's patches, and the power reports
of the frozen block and revision C from the release 1.4 rebuild, and
modelled the stack's depth on random and clustered chunks. Rows 49 to 52 are
findings 30 to 33 of the review of the plan for the derivative bvhb_512
(specification, derivative bvhb_512), which read the requirements, the whole
plan, the released stack, box store, key buffer and merge RTL, revision D's
patch, the specification's latency table, and the LEF and Liberty views of the
four kinds of macro, and recomputed the latency, chunk period, area, crossing
and IR-model figures. It found no serious fault.

The revision C review also worked through the swap of the revision tie cells,
the reset's priority over the clear, a clear pending across a core reset, the
16-cycle read bound and the load of the new enable net (about 31 pins, an
estimate), and found them sound. It did not check the timing of the new
paths, the routability at the south edge of the merge column, or which layers
sign-off's frozen table compares by default.

The review of the derivative also worked through the latency of 1,545 cycles,
partial chunks at 523 + 2(N - 1), the chunk period of 1,801, the new macros'
Liberty timing (equal to the 128x64's), the passes ending in buffer A, the pad
words of pass 1, back-to-back chunks on buffer A, the emitter's fetch at
buffer A's pin edge, the box store without a write mask, the drop after the
512th primitive, the pad key 3FFFFFFF, the 30 stack entries with the
placeholder, the level mapping of the node-stream comparison, the macro area
of 4,517 um2 and the die range, the IR-model fit, the nets that cross the
stacked buffers, and resets, scan and the first access after a reset, and
found them sound. It did not check the routability of the pin bands in a
placed design, the clock tree over three macros, hold at FF, or the size of
the logic after synthesis.

Each row gives a failing case that the review worked through, its severity,
the fix in the design, the test or run that covers it, and its state. A row
is planned until its run exists, and open while its run misses a bound.
Testbench runs are named by their ``+test`` argument. At ``MERGE_WIDTH`` = 8
every run of the testbench passes in the sign-off bench run at 5108904
(``workload``, ``sizes``, ``sorted``, ``random`` with two seeds,
``core_reset``, ``fabric_reset``, ``ahb`` and ``errors``). The model tests and
every unit test in ``tests/unit/`` pass in ``make ci`` at commit 2a20ab2, the
merge unit test with the loop copy of the feedback register.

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
   * - 27
     - The derivative review found that the derivative cannot start at 53%:
       cells and macros take 13,629 um2, which at 53% need the 25,715 um2
       core of release 1.0, while a 212 x 106 um die has a core of about
       21,780 um2, which gives 62.6%.
     - Major
     - The derivative's starting utilization is its own, 62.6%, held by its
       floorplan check (``UTILIZATION_TARGET`` in
       ``flow/config_compact.mk``). The frozen block and the grade keep 53%.
     - ``make floorplan-check VARIANT=compact`` (62.6% measured) and
       ``floorplan-check-compact-selftest``, which refuses the derivative's
       placement against a 53% target
     - Passing, see runs/compact_floorplan.rst
   * - 28
     - The derivative review found the emitter column, not the merge column,
       to be the densest: with its 2,635 stack flops and scan it takes about
       2,130 um2, 48% of its column in release 1.0, and a column scaled by
       0.89 would start near 59% and pass 65% after repair.
     - Major
     - The floorplan script sizes the columns from each unit's cell area with
       scan at the floorplan stage, keeps the emitter column at least 39 um
       wide, counts the box-store stacks' end channels and the node field as
       emitter area, and narrows the west column instead. It refuses a column
       above 60% and an emitter column below 39 um.
     - The floorplan report before placement (emitter 46.2%, west 44.7%,
       merge 54.1%), ``floorplan-check-compact-selftest`` (a 37.3 um emitter
       column is refused) and the placed congestion map
     - Passing, see runs/compact_floorplan.rst and runs/compact_place.rst
   * - 29
     - The derivative review found the height beside a buffer stack
       overstated: the stack is 87.7 um with its gaps, so 16.1 um remain in
       the derivative (25.7 um in release 1.0), not 17.4 um.
     - Minor
     - The floorplan report reads each stack's height from the placed macros
       and counts the M2 and M4 tracks of its end channels against the nets
       that cross the column.
     - The floorplan report (channels of 7.6 and 8.4 um at each buffer stack,
       444 M2 and 333 M4 tracks) and the route guides' crossings at placement
     - Passing, see runs/compact_floorplan.rst
   * - 30
     - The derivative review found that the bump pattern of the frozen block
       on a 212 x 106 um die would give 17 VDD and 16 VSS bumps, and
       questioned whether 3% is the block's share of the drop.
     - Moderate
     - The pattern (VDD and VSS alternating every 20 um, rows 35 um apart)
       gives 3 rows of 10 bumps on the 212.112 x 105.84 um die, 15 of each
       rail, whose pads cover 96 feed points on VDD and 84 on VSS. Both rails
       are judged, and VDD came out the worse (1.35% against 1.20%). A 2%
       share was not taken: the block is flat, and the specification's limit
       is 3% a rail from the bumps, as for bvhb.
     - Sign-off's ``ir`` check of the derivative and its drop map
     - Passing, see runs/signoff_compact.rst
   * - 31
     - The floorplan review found that the requirements set a 53% start and
       relax no target, so any die 15% smaller misses it, and that the plan
       named the next cluster, not the accelerator, as the holder of eight
       builders.
     - Major
     - None needed for the target: the derivative has its own locked limits
       (``signoff/bvhb_compact.limits.toml``) and its own starting
       utilization, as row 27 states, and the frozen block and the grade keep
       53%. The plan's wording was corrected to the accelerator.
     - Row 27's checks; ``signoff run`` compares the derivative's limits
       with the lock
     - Passing
   * - 32
     - The floorplan review found that a 55 ps SRAM clock lead shrinks at FF
       with the tree, so that with 5% OCV a register beside a macro would
       miss the macro's 50 ps hold at FF by about 6 ps.
     - Moderate
     - The lead is aimed at FF, where the tree is shortest, and hold repair
       pads what the lead leaves (32 to 41 ps ahead at FF on the routed
       derivative). The plan states both.
     - Sign-off's hold check at FF and SS, every SRAM input among its
       endpoints
     - Passing, see runs/signoff_compact.rst
   * - 33
     - The floorplan review found that moving a macro clock gate to an early
       tap moves its own clock by the lead plus the gate and buffer delays,
       about 120 ps at SS, which its enable path loses, and that the plan
       checked only the SRAM data paths.
     - Moderate
     - The plan gives the enable paths' slack. Every clock-gate enable had
       over 590 ps at placement.
     - The path classes of the placed design (``clock-gate enable``) and
       sign-off's setup check at SS
     - Passing, see runs/compact_place.rst
   * - 34
     - The floorplan review found that the plan said each column is snapped
       west, while buffer A at 22.464 um is the grid point east of the width
       for 45% (22.297 um), so that the west column starts at 44.7%.
     - Minor
     - The plan now says that buffer A is placed at the nearest grid point.
     - The floorplan report
     - Passing
   * - 35
     - The floorplan review could not reproduce the first floorplan's
       figures from "every logic column at 52%".
     - Minor
     - The plan now gives that floorplan as run: the west and merge columns
       at 52%, the emitter column at its 39 um (46%).
     - runs/compact_floorplan.rst, first floorplan
     - Passing
   * - 36
     - The floorplan review found that the free area of 16,070 um2 counts the
       blocked gap beside buffer B and the gaps inside the stacks, so the
       placeable area is 15,821 um2 and the density at the start 50.1%.
     - Minor
     - The plan gives both figures.
     - The floorplan report
     - Passing
   * - 37
     - The first revision B plan put a REVISION register at 0x01C. The
       locked testbench writes and reads 0x01C in ``+test=ahb`` and expects
       the two-cycle ERROR, so revision B failed it.
     - Major
     - The revision number moved to STATUS[31:24] (row 40), and 0x01C stays
       unmapped. The testbench change is a patch to a copy of ``tb/``
       (``eco/revb_tb.patch``) that changes only the expected STATUS[31:24]
       and CHUNKS modulo 2^32. A revision option in the locked testbench was
       not taken, because ``tb/`` stays as the released levels are signed
       off against it.
     - Sign-off's bench run of revision B on the patched copies
       (``signoff/bvhb_revb.toml``), and the locked testbench passing
       unchanged on the released levels
     - Passing, see runs/signoff_revb.rst
   * - 38
     - The 32 new ``core_clk`` flip-flops sit together at the control, inside
       one or two location stripes, so stitching by location would grow one
       chain from 856 to 888 (or two to about 872), against the rule of one
       flip-flop between chains.
     - Moderate
     - The ECO moves stripe boundaries a few flip-flops, to 11 chains of 858
       and 4 of 859 on ``core_clk``. The fabric chain takes its 16 new
       flip-flops and grows from 56 to 72.
     - The chain-length check and the scan shift simulation through every
       chain of revision B
     - Passing, see runs/revb_eco.rst
   * - 39
     - No testbench run can see CHUNKS[31:16]. Bit 16 needs 65,536 chunks,
       about 69 million cycles even with N = 1, so an RTL patch that never
       carries into bit 16 passes every run.
     - Major
     - A unit test of the path from the counter through the snapshot to the
       AHB read (control, handshake and registers, with chunks a few cycles
       long) reads the carry into bit 16 and, from a count loaded near the
       top, the wrap to 0.
     - ``tests/unit/revb_status_tb.sv``, run by ``tests/unit/run_revb.sh``,
       which also runs it on a copy whose upper half never counts and
       requires it to fail
     - Passing
   * - 40
     - Reading 0x01C on a released level gives ERROR, which a master turns
       into a bus fault, and every level returns the same ID, so software
       could tell the revisions apart only by a bus fault.
     - Major
     - The revision number is in STATUS[31:24], one tie cell a bit, and the
       released levels read 0 there with OKAY. 0x01C stays unmapped on every
       level.
     - The STATUS checks of the patched testbench on revision B (1 in
       bits 31:24), and the locked testbench on the released levels (0
       there)
     - Passing, see runs/signoff_revb.rst
   * - 41
     - The plan gave the wrap times of full chunks only, 215 ms for the
       16-bit count and 3.9 hours for the 32-bit count. The shortest chunks
       (N = 1, 1,048 cycles from one first beat to the next) wrap the counts
       in 62 ms and 1.14 hours. The review took 1,057 cycles, the latency at
       N = 2, and found 63 ms and 1.15 hours.
     - Minor
     - The interface gives both cases.
     - doc/interface.rst (revision B, chunk count), with the N = 1 period
       from the reference model
     - Done
   * - 42
     - Control mutant 106, the reset value of the emitter stack's levels,
       survived every draw of sign-off's mutants, and no test failed on it.
       The ports cannot show it, because each idle cycle shifts the empty
       level into the stack from its bottom and each tree start pushes an
       empty entry.
     - Minor
     - None in the design. The emitter unit test reads every stack level in
       the cycle after each reset (``tests/unit/emitter_tb.sv``), as the
       control unit test reads the chunk-closed flag for mutant 96.
     - ``tests/unit/run_emitter.sh``, which also runs the test on a copy
       whose stack levels reset to 0 and requires it to fail at the level
       check
     - Passing
   * - 43
     - Some lines of the SDC files that the views write carried -0.0
       offsets, a value just below zero as the timer prints it.
     - Minor
     - The views write such a value as 0.
     - The SDC check of the views, which refuses a file that writes a
       negative zero (its self-test case
       ``tests/cases/views_sdc_negative_zero.sdc``)
     - Passing
   * - 44
     - The first revision C plan let one spare gate, "neither reset nor
       clear", take over the inverted reset on the last gate of each counter
       bit. In revision B's netlist the reset reaches the counter on 35 pins
       of five nets, two of them active high, and only 27 last-gate pins on
       22 bits carry the inverted reset. Bits 3, 9, 10, 11, 13, 14, 19, 24,
       28 and 31 see it only through inner terms or another net, so a clear
       from CHUNKS = 8 left 8, from 0x2000 left 0x2000, and a completion on
       the clear edge from 7 gave 8 instead of 1. Taking over the shared
       enable net instead would also load LATENCY with 0 on a completion at
       the clear edge.
     - Major
     - The clear enters from a trace of each bit's whole cone, in both
       polarities, with an enable net of the counter's own apart from
       LATENCY's, and bit 0 takes the completion on the clear edge. The
       trace finds the reset entering the counter's own logic on 22 pins of
       five nets. The "neither reset nor clear" gates read the reset
       synchronizer's output, since the review's NAND2 on a leaf of the reset
       tree missed setup by 167 ps. Seven gates come from the nearest spare
       group and one from the group to its west (`Revision C ECO
       <eco_revc.rst>`_).
     - ``make revc-plan`` (``scripts/revc_plan.py``) evaluates the gate
       list from the cells' functions on 9,216 random and carry-heavy counts
       against revision C's count, with LATENCY unchanged, and on all 13,977
       endpoints of revision C's synthesis, before any wire is drawn: no
       mismatch. ``make revc-plan-selftest`` shows it refusing the last-gate
       plan (a clear from 8 leaves 8), the shared enable (LATENCY changes)
       and bit 0 without the completion. The equivalence check of revision
       C's layout against the netlist synthesized from revision C's RTL
       passes in revision C's sign-off. ``tests/unit/run_revc.sh`` clears
       from counts with bits 3, 13 and 31 set and on a completion edge, and
       fails on a copy that keeps bits 31:4.
     - Passing
   * - 45
     - The first revision D plan took each stack group's enable from a
       registered depth. The stack keeps no depth, and the first push of a
       chunk writes a placeholder of level 31, so a full chunk makes 1,024
       pushes and 1,023 pops, and a counter of pushes less pops ends every
       chunk one higher. A 5-bit counter wraps after 28 chunks without a
       core reset, and in the 29th group 1 stays closed on a push at live
       depth 4, so entry 4 keeps level 31, the bottom node is lost and the
       node output differs. A saturating counter leaves every group open
       after about 27 chunks, about 90 us after a reset, while the
       testbench's runs of at most 12 chunks between resets would show the
       saving intact.
     - Major
     - Group g (1 to 7) is enabled while ``stack_level[4g-1]`` is not 31,
       and in reset. Group 0 is enabled while the walk runs, and in reset.
       Entry 4g - 1 is live exactly when the live depth reaches 4g, and the
       placeholder counts as empty. No counter is kept.
     - ``tests/revd/compare.sh``, which compares revision D's ports with
       revision C's cycle for cycle on every run of revision D's testbench,
       ``+test=long_run`` (64 full chunks back to back without a reset)
       included, and its self-test, which requires a node difference on a
       copy with one group enabled an entry too late.
       ``tests/unit/run_revd.sh``, the gated stack against the ungated one.
     - Passing. ``tests/revd/compare.sh all`` gives equal ports on all 11
       runs, ``long_run`` of 64 chunks included, its self-test sees the late
       group differ, and ``tests/unit/run_revd.sh`` passes and fails on both
       broken copies
   * - 46
     - The first plan enabled every new gate while its domain is in reset.
       The merge queue entries (1,245 flip-flops in each queue) load under
       an enable and have no reset. With an enable of load or pop or reset
       they shift on every reset cycle in which the RTL holds them, so the
       register-paired equivalence fails on about 2,490 queue and 1,000
       fetch flip-flops, though the ports do not show it.
     - Major
     - Each gate's enable is its bank's own load condition, with the
       synchronous reset in it only where the bank has one (stack levels,
       node register, chunk count, last latency, fabric copy of the status).
       The queue entries are enabled by load or pop alone. The phase gates
       keep their rule.
     - Sign-off's equivalence check of revision D's netlist against its RTL
       and its gate-level run of the testbench (``signoff/bvhb_revd.toml``)
     - Passing. Sign-off of revision D (signoff_revd_record) passes equiv and
       gatesim, and the equivalence check of the synthesized netlist against
       the RTL (``make equivalence VARIANT=revd``) finds no difference
   * - 47
     - The plan's list of banks to gate named the wrong ones. 496 of the
       realign's 507 flip-flops and the 192-bit ingest beat register load on
       every edge and have no enable to gate, while the largest enabled
       banks, the key buffers' request and read data (992 flip-flops,
       1.33 mW, clocked on every edge), were not named. The named banks gave
       about 3.4 mW of flip-flop power against 3.3 mW to be cut before the
       gates' own power.
     - Moderate
     - The banks are chosen from the netlist's enabled flip-flops and their
       duty on the workload, with the key buffers added, and the
       specification states the expected saving of each (specification,
       revision D). The beat register and the realign's drained records get
       an enable in the RTL only where the held value is never read. The
       tree is built through the gates, so the leaf buffers under a closed
       gate stop too. The goal stays at 13.0 mW.
     - The table of banks with their expected and measured saving in
       ``runs/signoff_revd.rst`` (``make power-report-revd``), and
       sign-off's logic power goal
     - Passing. Revision D takes 9.84 mW of logic on the workload at TT
       against 16.34 mW for revision C (signoff_revd_record), and the table of
       banks with measured savings is in ``runs/signoff_revd.rst``
   * - 48
     - Every testbench run reads STATUS, whose bits 31:24 read 2 on
       revision C and 3 on revision D, so a plain comparison of the port
       traces differs on every run. Gates inferred in synthesis would not be
       in the RTL that the comparison runs.
     - Moderate
     - The comparison masks ``ahb_hrdata[31:24]`` in the data phase of
       STATUS reads and checks there that each revision reads its own
       number. Every new gate is instantiated in the RTL through
       ``bvhb_clock_gate`` and none is inferred, so the comparison runs
       through all of them, and sign-off's equivalence check and gate-level
       run go through them in the netlist.
     - ``tests/revd/compare.sh`` and its self-test on a copy with one stack
       group enabled an entry too late, and sign-off's equivalence check and
       gate-level run
     - Passing. The comparison and its self-test pass, and sign-off of
       revision D passes equiv and gatesim (signoff_revd_record)
   * - 49
     - An added stage raises the latency and the chunk period alike, because
       the period is the latency plus 256 cycles. The first plan of the
       derivative left 55 cycles for added stages under the latency bound of
       1,600. Spending 54 of them (9 a pass) gives a latency of 1,599 and a
       chunk period of 1,855, over the bound of 1,850.
     - Moderate
     - The chunk bound sets the room for added stages, 49 cycles in all,
       about 8 a pass (specification, derivative bvhb_512)
     - Sign-off's latency and chunk goals on the derivative's testbench
       (``signoff/bvhb_512.toml``, run signoff_d512_record): the largest
       full-chunk latency at most 1,600 with a spread of 0, and the chunk
       period at most 1,850
     - Passing. Sign-off of the derivative (signoff_d512_record) measures a
       latency of 1,545 cycles with a spread of 0 and a chunk period of
       1,801 cycles, 55 and 49 cycles under the bounds
   * - 50
     - A patch that changed only the sizes would move every field of the
       node word. The stack builds the word as a concatenation whose widths
       follow the index and count sizes, so with 9-bit indices and 10-bit
       counts it is 92 bits, zero-extended. For N = 2 the left leaf lands in
       bits 18:9, and a node writer that reads the block's layout sees node
       number 512, a left child that is a node and a shifted box. The box
       store's selection of four banks and the key buffer's packing into
       64-bit banks also need more than new wrappers.
     - Moderate
     - The node word is built from fields zero-extended to the block's
       widths (10, 11, 11, 48, 5 and 11 bits). The box store gets a body for
       one word a beat with the half selected on read, and the key buffer one
       for eight 32-bit lanes.
     - ``tests/d512/compare.sh``, which compares revision D's node stream
       with the derivative's on the same chunks, node for node and field for
       field, and the derivative's testbench (``tests/d512/run.sh``)
     - Passing. ``tests/d512/compare.sh all`` finds 130,918 nodes of 612
       chunks equal field for field, with each split level of 10 and up one
       lower. ``tests/d512/run.sh all`` passes every run of the derivative's
       testbench, and its failing case with the node word concatenated at
       the derivative's sizes fails as it must
   * - 51
     - The pins of the 64x256 macro fill every M4 track in two bands, which
       an average over its edge hides. ``rd_out[255:0]`` and ``wd_in[255:0]``
       each lie on 256 consecutive M4 tracks at 0.048 um pitch, three times
       the density at a 128x64, and M6 has about 191 tracks over a 12.24 um
       band for 256 escapes. Averaged over the 46.8 um edge the use is 53%
       and would pass, while the first candidate floorplan puts four such
       bands on one line of about 94 um where the key stream also comes down.
     - Moderate
     - The floorplan report gives, for each band, its M4 use, the M5 width
       of its escape and the M6 tracks over it, for the first candidate and
       one other. Each band keeps an escape channel free of cells, and the
       buses that cross the column come down away from the bands.
     - The floorplan report of both candidates (``runs/d512_floorplan.rst``)
       and the global route's overflow at the buffer column
     - Passing. The report gives every band 256 pins on 256 M4 tracks, a
       13.0 um M5 escape and 143 usable M6 tracks of 191, and the stacked
       candidate is chosen (``runs/d512_floorplan.rst``). The global route of
       d512_layout has no overflow, and no gcell at the buffer column is over
       capacity (``runs/d512_layout.rst``)
   * - 52
     - The plan counted only the key stream and the box-store write bus as
       crossing a macro column. With the box store at the east edge and its
       pins facing west, the 98 node output nets (or the word ahead of its
       register) cross the box-store column to the east pins. The capacity is
       ample, about 1,300 M6 tracks over 84 um.
     - Moderate
     - The crossing report counts the node bus
     - The floorplan report's crossing of the node bus at the box-store
       column (``runs/d512_floorplan.rst``)
     - Passing. The report counts 98 nets across the box store, 96 of them
       the node output, on 10% of the M6 over it (``runs/d512_floorplan.rst``)
