Design review
=============

The plan was reviewed against the requirements before design work started,
and again after the first fixes. Each row gives a failing case that the review
worked through, its severity, the fix now in the specification (or the reason
for none), and the test or run that covers it. "Planned" marks a test or run
that does not exist yet. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In passes 1 and 2 a merge is only two or four groups long, so the next
       merge's last group overwrote a stage's single drain register before the
       last word was formed. 12 of 1,024 keys were lost after seven passes.
     - Serious
     - Stage s drains through W - 1 - s delay registers (21 records at W = 8)
     - ``test_single_drain_register_is_detected`` and ``test_model_sorts`` in
       the model tests; ``+test=sorted`` (sorted and reverse-sorted keys); the
       node stream check of every run
   * - 2
     - At W = 5 to 7 a group does not divide the 8-record run word, and the
       chunk period at W = 4 (about 4,500 cycles) broke the fixed 3,700 bound.
     - Serious
     - ``MERGE_WIDTH`` is 4 or 8 and any other value stops elaboration. Both
       bounds are reset together with the width at RTL freeze.
     - Elaboration check in the top; elaboration with W = 6 seen to fail
       (planned); ``test_latency_and_period_within_limits`` at W = 4 and 8
   * - 3
     - With N = 9 the last group held one new key and seven stale ones, so a
       key was lost and another doubled. Every N not a multiple of 8 was hit.
     - Serious
     - On ``ing_last`` the bitonic unit forces its unused inputs to the pad key
     - ``+test=sizes`` (N = 1, 2, 3, 7, 8, 9, 600, 1,000, 1,001, 1,023,
       1,024); ``test_model_sorts``
   * - 4
     - The phase register went idle on the first reset edge and closed the
       unit clock gates, so the merge and emitter state behind them was never
       reset and the first chunk wrote unknown values into buffer B.
     - Serious
     - Every clock gate is enabled while its domain is in reset, and a reset
       lasts at least 4 cycles with the clock running
     - Four-state reset simulation (planned); ``+test=core_reset`` (reset while
       the gated units are idle)
   * - 5
     - A fabric reset returned the clear toggle to 0, which the core took as a
       new clear, and a write in the cycle after the reset asserted got OKAY
       and was dropped.
     - Serious
     - Four-phase clear whose reset value means no request. ``fab_rst_n`` is
       the AHB bus reset, so the master is idle while it is asserted.
     - ``+test=fabric_reset`` (mid-chunk, after one and after two clears)
   * - 6
     - 35 functions exist only in fractional drives, and the stock adder map
       placed HAxp5 cells in every 31-bit compare, so the ECO could not remove
       them by resizing.
     - Serious
     - The frozen flow keeps the dont-use of fractional drives and uses no
       adder map with fractional cells. Clock cells use whole drives. The ECO
       swaps SLVT sequential cells in place.
     - ``make banned-cells`` on the frozen netlist (only SLVT sequential cells
       allowed); the same count at zero on the ECO netlist (planned)
   * - 7
     - Bumps staggered at 40 um a rail gave one rail 15 bumps and the other 10,
       and with the macro power added the drop on the weaker rail reached 3.9%
       to 9.1%.
     - Serious
     - Equal bump rows for both rails, feed points over each pad, M7 straps so
       adjacent strap layers cross, dense M5 over the macros, macro clocks
       gated while idle
     - Sign-off ir check in the first full pass, with a run record of the
       drop map (planned)
   * - 8
     - With N = 1,000 an exhausted run tied with an all-pad run in 31 bits,
       and the selector took a group of the next merge.
     - Minor
     - The selector compares {finish, key}
     - ``+test=sizes`` (600 and 1,000); ``test_exhausted_side_loses_to_pad``
   * - 9
     - Every pass-1 run is one group, so reading for the run just consumed
       left nothing to fetch and the selector starved.
     - Minor
     - One FIFO per side, fed from runs 2k and 2k + 1 across run boundaries,
       emptied at each pass start
     - Assertion in the merge queue that no empty FIFO is popped, in every
       simulation
   * - 10
     - More than 1,024 primitives wrapped the index and duplicated keys, and
       ``ing_single`` without ``ing_last`` misaligned later beats.
     - Minor
     - The chunk closes at 1,024 primitives or at ``ing_single``, later beats
       are dropped up to ``ing_last``, and a sticky error is set
     - ``+test=errors`` (1,030 primitives, misused ``ing_single``);
       ``test_too_many_primitives``, ``test_single_without_last``
   * - 11
     - Sign-off used the kit's own extraction rules, so the ECO would have
       been timed at the old capacitance.
     - Minor
     - The ECO sign-off configuration names the generated rules and LEF
     - ECO sign-off run, whose record shows the rules in use (planned)
   * - 12
     - East-west buses were planned on M5 and M7, which run north to south,
       and M1 to M4 are blocked over the macros.
     - Minor
     - About 370 nets a column cross on M6, or on M2 and M4 around the stack
       ends. M6 straps stay at the stock pitch.
     - Congestion map over the macro columns in the first placement run
       record (planned)
   * - 13
     - The single-port buffers must finish a pass's writes before the next
       pass prefills, about 20 cycles a pass, not 14.
     - Minor
     - Latency planned at about 3,096 cycles, still under 3,200, with the
       per-pass overhead marked as planned
     - ``FIGURE latency_cycles`` in ``+test=workload``
   * - 14
     - A synchronous reset left ``ing_ready`` high for up to one cycle after
       ``core_rst_n`` fell.
     - Minor
     - The handshakes are gated by the synchronized reset, which asserts on
       the same edge as the logic's reset (see row 17)
     - ``+test=core_reset``
   * - 15
     - Two bitonic compare levels in one cycle take about 870 ps in RVT
       against 882 ps available.
     - Minor
     - LVT cells in that stage, or one level a cycle at three cycles of
       latency
     - Placed timing report of the first trial netlist (planned)
   * - 16
     - The first AHB access after a fabric reset was answered OKAY but lost,
       because the slave was still held in its synchronized reset after
       ``fab_rst_n`` rose.
     - Serious
     - The address-phase capture registers have no reset, and
       ``ahb_hreadyout`` stays low until the local reset ends. The transfer is
       then performed.
     - ``+test=fabric_reset`` with a write in the first cycle after
       ``fab_rst_n`` rises
   * - 17
     - An asynchronous reset assertion drove ``ing_ready`` and ``node_valid``
       into running neighbours, which could sample a changing level.
     - Serious
     - Reset assertion is synchronized too, and the handshakes are gated by
       the synchronized reset
     - ``+test=core_reset`` (no beat accepted and no node valid while the
       synchronized reset is asserted); sign-off crossing check
   * - 18
     - After a core reset during ingest, the rest of the chunk was built as a
       new chunk with wrong indices.
     - Serious
     - A core reset aborts the front end's chunk too. The interface and the
       integration notes state it.
     - ``+test=core_reset`` (reset during ingest, the testbench restarts the
       chunk)
   * - 19
     - A full chunk without ``ing_last`` could drop the whole next chunk, and
       where dropping ended was not stated.
     - Minor
     - ``ing_last`` is mandatory on every chunk's final beat. After an early
       close the block drops beats up to and including the one with
       ``ing_last``.
     - ``+test=errors`` (1,030 primitives, and a full chunk without
       ``ing_last`` followed by another chunk);
       ``test_full_chunk_without_last_drops_next_chunk``
