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

The derivative has not been synthesized or laid out yet. Every figure below
marked planned comes from the specification's derivation (`Specification
<specification.rst>`_, section derivative bvhb_512), and no run of the
derivative has measured it.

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

================================  =====================  ========================
Figure                            Revision D             bvhb_512
================================  =====================  ========================
SRAM macros                       12                     3
Macro area                        5,698 um2              4,517 um2
Die                               228.96 x 115.56 um     about 210 x 106 um,
                                                         planned
Starting utilization              50.5%                  53%, planned
Latency of a full chunk           3,101 cycles           1,545 cycles planned,
                                                         at most 1,600
Latency of a chunk of N           1,055 + 2(N - 1)       523 + 2(N - 1)
Chunk period, back to back        3,613 cycles           1,801 cycles planned,
                                                         at most 1,850
Macro power in the IR model       56 mW                  36 mW
Power, workload at TT             75.8 mW                about 48 mW, planned
Logic power, workload at TT       9.84 mW                at most 13.0 mW
================================  =====================  ========================

Revision D's figures are from its recorded sign-off run
(signoff_revd_record). Power rests on typical-only SRAM views and is an
estimate at every level.

What the node writer must change
--------------------------------

Only the latency. A chunk of N primitives takes 523 + 2(N - 1) cycles from
the closing beat to ``node_last``, and a full chunk 1,545 cycles (planned, at
most 1,600), the same for every full chunk. The node word's layout is the
block's, and a chunk gives at most 511 nodes.

Planned: the derivative's synthesis, layout and sign-off figures (cells,
die, timing, power, IR drop and scan chains) and the runs that give them.
