Revision C metal-only ECO on revision B
=======================================

``make revc`` ran on revision B's routed database, rebuilt from a clean build folder with its DEF equal
to the released hash e42e79b3, on 4 threads. The stage takes about 10 seconds, the incremental detailed
route included, and ``make revc-plan`` about 8 seconds before it. The runs below decided the plan and the
script. The last one gave the database that sign-off judged in ``signoff_revc.rst``; the plan and the
routed DEF have not changed since.

.. image:: revc_eco.png
   :width: 100%

Used spares are red, spares left yellow, the changed nets are drawn as green lines between their pins,
and the cells with a moved pin are magenta (``make revc-image``, 10 um around the used spares). The two
used groups are merge 0, under the counter at the south edge of the merge column, and west 1 to its west.

Plan
----

``scripts/revc_plan.py`` traces each counter bit's D input back to registers, ports and tie cells in
revision B's routed netlist: 180 cells, 121 of which drive only the counter. Where a net from outside
that exclusive logic carries the reset into it, the script names the net by its function of the reset,
the two state bits and the emitter's done flag:

.. code-block:: text

   revc-plan: entry net _0141_ (not_reset), 1 pins, reaching bits [13]
   revc-plan: entry net revb_0197_ (not_reset), 1 pins, reaching bits [16, 17, ..., 31]
   revc-plan: entry net u_control._076_ (not_reset), 13 pins, reaching bits [0, 1, 2, 4, ..., 15]
   revc-plan: entry net u_control._188_ (enable), 5 pins, reaching bits [0, 7, 8, ..., 15]
   revc-plan: entry net u_key._0282_ (reset), 2 pins, reaching bits [3, 10, 11]
   revc-plan: the reset enters the counter's own logic on 22 pins of 5 nets, 16 of them on the last gate of a bit
   revc-plan: load enable u_control._188_ also reaches 16 pins outside the counter
   revc-plan: 'not clear' is u_control._246_, driven by u_control._482_ (NAND2x1_ASAP7_75t_R)

Bits 3, 10, 11, 13 and 16 to 31 see the reset only through an inner term or another net, as the design
review's finding 25 says. The five nets and 22 pins differ from the review's count of about 35 pins,
because the script counts only pins of the counter's own logic; the reset tree's buffers that also feed
other units are left alone. The load enable also loads LATENCY, so the counter gets an enable of its own.

The evaluation runs before any wire is drawn. The changed netlist is simulated from the cells' Liberty
functions on 9,216 patterns (1,024 carry-heavy counts, the rest random, with reset, clear and completion
biased to occur often) against revision C's function, with the LATENCY registers held equal to revision
B's, and then every one of 13,977 endpoints is compared with the netlist synthesized from revision C's
RTL on 1,024 random patterns:

.. code-block:: text

   revc-plan: case clear from 0x00000008, completion 0: next 0x00000000, expected 0x00000000
   revc-plan: case clear from 0x00002000, completion 0: next 0x00000000, expected 0x00000000
   revc-plan: case clear from 0x00000007, completion 1: next 0x00000001, expected 0x00000001
   revc-plan: case clear from 0x80002008, completion 1: next 0x00000001, expected 0x00000001
   revc-plan: evaluated 9216 patterns (1024 carry-heavy counts, the rest random), 0 mismatches in the count and LATENCY
   revc-plan: 13977 endpoints compared with the revision C netlist on 1024 random patterns: 0 differ after the plan, 34 before it

The 34 endpoints that differ before the plan are the 32 counter bits and the two revision bits of the read
data. ``make revc-plan-selftest`` shows that the evaluation refuses three wrong plans and writes no plan
for them:

==========================================  =====================================================
Wrong plan                                  Evaluation
==========================================  =====================================================
Clear on the last gate of each bit only     1,593 count mismatches; a clear from 8 leaves 8, a
                                            completion on the clear edge from 7 gives 9
Clear on the enable that LATENCY shares     567 count and 144 LATENCY mismatches
Bit 0 without the completion                567 count mismatches; a completion on the clear
                                            edge gives 0
==========================================  =====================================================

With this netlist the last-gate plan clears 0x2000 correctly, unlike the review's case, because bit 13's
last gate reads the entry net ``_0141_``, but it still leaves 8 at 8.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Run
     - Outcome
     - Fix
   * - 1
     - stopped: ODB-0370, a pin of a dont-touch spare cannot be disconnected
     - the mark is lifted for the edit and set again
   * - 2
     - six gates (the review's NAND2 of "not reset" and "not clear", its inverse, the counter's enable,
       bit 0); routed with 0 violations, but setup -166.9 ps at SS on ``chunks_done[20]``
     - below
   * - 3
     - "neither reset nor clear" as NOR2 gates on the reset synchronizer's output; every new path met, the
       counter's enable at +18.9 ps
     - the enable reads the second NOR2 and the completion
   * - 4
     - every new path +130 ps or more at SS in the flow's timing; the new wires reach M7
     - new wires held to M5 and below
   * - 5
     - the same slack; M7 and V6 keep revision B's shapes
     - kept

In run 2 the new NAND2 read ``u_control._076_``, a leaf of the reset buffer tree, and its INVx1 drove 15
pins with a 174 ps slew. The path from the reset synchronizer reached the new net at 809 ps, and the
upper count bits' reset logic takes another 460 ps:

.. code-block:: text

     4   10.15   73.39  103.39  364.80 v u_core_reset_sync.q$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     4    8.63   62.42   50.05  414.85 ^ _1916_/Y (INVx3_ASAP7_75t_R)
    63   45.07   83.26   76.83  491.68 ^ rebuffer2957/Y (BUFx10_ASAP7_75t_R)
    11   15.42   96.28   82.99  574.68 v u_bitonic._07801_/Y (INVx2_ASAP7_75t_R)
    10   10.44   77.45   64.60  639.27 ^ u_control._261_/Y (INVx3_ASAP7_75t_R)
     4    6.63   91.76   59.35  698.62 v spare_merge_0_nand2_0/Y (NAND2x1_ASAP7_75t_R)
    15   10.83  174.24  110.82  809.44 ^ spare_merge_0_inv_0/Y (INVx1_ASAP7_75t_R)
     ...
                                         -166.94   slack (VIOLATED)

Run 3 takes the reset from the synchronizer's own output, ahead of the tree, with a NOR2 of the reset and
the clear. The largest "not reset" net's 13 pins get one NOR2 and the two single-pin nets a second, so
the upper bits' pin sees 3 loads instead of 15. In that run the counter's enable still read the shared
enable, which leaves the reset tree at 742 ps, and its path had +18.9 ps. Run 4 builds the enable from
the second NOR2 and the completion net found by query (``u_control.revb_112_``), which put every new path
at +130 ps or more. No repair ran, and none could: no cell may be added or resized.

Run 4's router took the rerouted reset nets up to M7. Run 5 holds the incremental route to M2 to M5
(``REVC_TOP_LAYER``), so M7 and V6 keep their shapes, and only the removed M6 wires of two rerouted nets
change M6 and V5. The slack stayed the same.

Before and after
----------------

==================================  ======================  ======================
Figure                              Revision B              Revision C
==================================  ======================  ======================
Instances, fill included            126,006                 126,006, all in place
Cells, spares apart                 50,975 and 700 spares   the same; 8 spares used
Setup, SS (sign-off)                +16.4 ps                +16.4 ps
Hold, FF (sign-off)                 +12.8 ps                +12.8 ps
New paths, setup at SS              none                    +152.1 ps or more
New paths, hold at FF               none                    +89.4 ps or more
Nets rerouted                                               22 (21 touched, 1 moved by the router)
Router violations, antenna nets                             0, 0
Layers whose shapes changed                                 M1 to M6, V1 to V5
==================================  ======================  ======================

The new paths' slack comes from ``make revc-new-paths``, which times each new net with sign-off's SS and
FF parasitics, one corner a session; the flow's own extraction reads 5 to 22 ps less at SS on them. The
worst at SS runs from the clear request's synchronizer through the existing "not clear" NAND2, the new
inverter and the second NOR2 into the upper count bits' reset logic:

.. code-block:: text

     2    1.45   39.30   95.70  363.71 ^ u_config_sync.q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     2    1.54   25.10   25.21  388.92 v _2316_/Y (INVx1_ASAP7_75t_R)
     3    3.27   62.66   37.89  426.81 ^ u_control._482_/Y (NAND2x1_ASAP7_75t_R)
     2    5.69   71.16   56.33  483.13 v spare_west_1_inv_0/Y (INVx1_ASAP7_75t_R)
     3    3.82   74.05   57.79  540.92 ^ spare_merge_0_nor2_1/Y (NOR2x1_ASAP7_75t_R)
     3    4.66   64.21   55.57  596.49 v revb_2161_/Y (INVx1_ASAP7_75t_R)
     ...
     1    1.48   23.23   54.53  953.07 ^ u_control.revb_476_/Y (OA211x2_ASAP7_75t_R)
                                         152.10   slack (MET), at u_control.chunks_done[20]/D

Not checked
-----------

- The router moved one net that the change did not touch (``u_control.revb_181_``), to clear a spacing
  violation of its first pass. It is counted among the rerouted nets, and sign-off's DRC, LVS and timing
  cover it.
- The reset synchronizer's output now drives two more gate inputs; its delay rose by 10 ps. The worst
  reset path elsewhere keeps +88.4 ps at ``ing_ready`` (sign-off's output setup at SS).
