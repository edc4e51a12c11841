Revision D: synthesis with the gated banks
==========================================

``make synth VARIANT=revd`` synthesized revision D's patched copy (``build/revd_sources``, made by
``make revd-sources`` from rtl/ with the revision B, C and D patches) on the slow corner in LVT and RVT, with
the block's settings: registers kept by name and polarity, units kept apart, no fractional drive, and no
cell that the kit update bans. The clock gates are not inferred. Every gate is an instance of
``bvhb_clock_gate`` in the RTL (``ICGx2_ASAP7_75t_L``, whole drive, LVT), so the equivalence check and
sign-off's gate-level run see the same gates as the RTL simulations, and every test enable is wired to
``scan_en`` in the RTL.

========================  ==================  ==================
Figure                    Revision C          Revision D
========================  ==================  ==================
Cells                     44,701              39,324
Area with macros          12,518.0 um2        11,834.5 um2
Clock gates               9                   68
Flip-flops behind a gate  11,157              12,812
Flip-flops without one    1,789               134 (116 on core_clk, 18 on fab_clk)
========================  ==================  ==================

The netlist has 5,377 fewer cells, because a gated bank needs no multiplexer to hold its value. Of the 68
gates, 46 stand behind one of the three phase gates. ``make gated-banks`` (``scripts/gated_banks.py`` on the
synthesized netlist and its register record) traces every flip-flop to the gate that clocks it and finds
all 12,946 kept registers behind the gate that the register record names. An excerpt:

.. code-block:: text

   gate                                                 unit                clocked by            flip-flops
   u_merge_clock_gate                                   top level           core_clk                    3457
   u_buffer_a.u_read_data_clock_gate                    u_buffer_a          core_clk                     248
   u_emitter.u_stack.g_group[2].u_clock_gate            u_emitter.u_stack   u_emit_clock_gate            340
   u_merge.u_queue_a.g_entry[0].u_clock_gate            u_merge.u_queue_a   u_merge_clock_gate           249
   core_clk, no gate                                                                                     116

The synthesis estimate shows the core reset synchronizer's output to ``ing_ready`` 32 ps short, as in
revision C's synthesis; the layout buffers that net and sign-off times it with margin. ``make equivalence
VARIANT=revd`` proved the netlist equal to revision D's RTL with ``scan_en`` held at 0 (no difference
found, exit 0).

The first synthesis read stack and fetch entries that were elements of one array written from several
gated blocks. The synthesis accepted that, but sign-off's RTL reader took each array for a memory with
write ports on several clocks and stopped (``rtl`` in error on the first sign-off run, signoff_revd_first).
The patch now makes each entry a register of its own block and drives the arrays as wires, which the
reader flattens. The figures above are of that netlist.
