Derivative bvhb_512
===================

bvhb_512 builds chunks of up to 512 primitives with revision D's function,
clock gates and register map, in three SRAM macros instead of twelve. It is
meant for clusters that rebuild their dynamic geometry every frame, where the
hierarchy must be ready sooner and power counts more than the size of a
chunk. Its ports, their widths, the pin order along each edge, the clocks,
the port budgets and the bit positions of the node word are the block's, so
the cluster wires it like the block (`Integration <integration.rst>`_,
section derivative bvhb_512). It is built from synthesis on the updated kit
in an outline of its own. The RTL and testbench changes are the patches
``d512/rtl.patch`` and ``d512/tb.patch``, which make applies after revision
D's to copies of ``rtl/`` and ``tb/``.

The derivative is built and signed off. Its sign-off run on the layout with
the reset mends (signoff_d512_mends, ``runs/reset_mends.rst``) gave SIGNOFF
PASS, as the recorded run on release 1.6's layout had (signoff_d512_record,
``runs/signoff_d512.rst``), and every measured figure below names the run that
gave it.
The derivation behind the planned figures is in the specification (`Specification
<specification.rst>`_, section derivative bvhb_512).

What differs from the block
---------------------------

- A chunk holds up to 512 primitives in 256 beats. The beats after the 512th
  primitive, up to ``ing_last``, are dropped and set ERRORS bit 0.
- The key is 30 bits, {Morton[20:0], index[8:0]}, and the pad key is
  3FFFFFFF (hex).
- Each key buffer is one ``fakeram7_64x256``, with record r in word r / 8,
  lane r mod 8. The box store is one ``fakeram_256x128``, with the box of
  index i in word i[8:1], half i[0], and each beat writes one whole word.
- Six merge passes leave the sorted chunk in buffer A, from which the
  emitter's fetch reads it.
- The emitter stack has 30 entries, and level 31 still marks an empty entry.
- The node word keeps the block's bit positions. Node numbers and indices are
  below 512, leaf counts are 2 to 512, and the unused high bits are 0.
- The ID at 0x000 reads 4256_4835 (hex), "BVH5". STATUS[31:24] reads 3, as
  on revision D.

Figures beside revision D
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 26 42

   * - Figure
     - Revision D
     - bvhb_512
   * - SRAM macros
     - 12, 5,698 um2
     - 3, 4,516.7 um2
   * - Die
     - 228.96 x 115.56 um
     - 211.68 x 105.84 um, 22,404 um2
   * - Starting utilization
     - 50.5%
     - 53.2% (d512_floorplan)
   * - Latency of a full chunk
     - 3,101 cycles
     - 1,545 cycles, spread 0, at most 1,600
   * - Latency of a chunk of N
     - 1,055 + 2(N - 1)
     - 523 + 2(N - 1) (``tests/d512/run.sh``)
   * - Chunk period, back to back
     - 3,613 cycles
     - 1,801 cycles, at most 1,850
   * - Macro power in the IR model
     - 56 mW
     - 36 mW, a fixed model figure
   * - Power, workload at TT
     - 75.7 mW
     - 48.4 mW (about 48 mW planned)
   * - Logic power, workload at TT
     - 9.79 mW
     - 9.26 mW, at most 13.0 mW
   * - Setup at SS, hold at FF
     - +21.9 ps, +11.1 ps
     - +43.4 ps, +10.5 ps
   * - Static IR drop, worst rail
     - 1.28%
     - 1.20%
   * - Placed cells
     - 49,444
     - 48,175
   * - Cell area after routing
     - 8,279.7 um2
     - 7,935.2 um2

The figures are from the sign-off runs of the layouts with the reset mends,
signoff_revd_mends and signoff_d512_mends (``runs/reset_mends.rst``), unless a
row names another run.
Power and IR drop rest on typical-only SRAM views and are estimates at every
level.

What the node writer must change
--------------------------------

Only the latency. A chunk of N primitives takes 523 + 2(N - 1) cycles from
the closing beat to ``node_last``, and a full chunk 1,545 cycles
(signoff_d512_mends, at most 1,600), the same for every full chunk. The node
word's layout is the block's, and a chunk gives at most 511 nodes.

Results
-------

Synthesis of the mended RTL gives 38,714 cells with 12,458 registers and 65
clock gates. Of the two floorplan candidates, the stacked buffer column was
chosen over the split one (``runs/d512_floorplan.rst``). The layout with the
reset mends (d512_mends_layout2, ``runs/reset_mends.rst``) routes with no
overflow and no router violation, and gives its spare flip-flops to the tree
builder as revision D does. Its 48,175 placed cells take 7,935.2 um2, with
320 mm of wire. Sign-off (signoff_d512_mends) passes 29 checks with setup at
+43.4 ps at SS, hold at +10.5 ps at FF, a core_clk skew of 18.9 ps, an IR drop
of 1.20% and 9.26 mW of logic. The 15 ``core_clk`` chains hold 825 or 826
flip-flops and the ``fab_clk`` chain 72 (``make scan-sim-d512``). The timing
view misses its own check at one arc, the setup of ``ing_valid`` at SS, where
it is 14.3 ps pessimistic (``d512_views`` in signoff/pending). On
612 chunks, 130,918 nodes are equal to revision D's field for field, with each
split level of 10 and up one lower (``tests/d512/compare.sh all``).
