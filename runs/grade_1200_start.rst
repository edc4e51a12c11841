Grade bvhb_1200: start report at 833 ps
=======================================

The released ECO database (``build/eco/bvhb_eco.odb``, the updated kit, DEF sha256 ``c51f7029...``)
was timed at the grade's period with ``make grade-start`` at commit 53d17b6 plus the grade's
constraints (``constraints/bvhb_1200/``, committed in 9ad94c8). The run reads the ECO's own SPEF, which
was extracted with the updated rules, and the grade's flow constraints with the tree counted as built,
so port budgets count from the mean register arrival as in sign-off. ``flow/grade_path_classes.tcl``
takes the worst path to each failing endpoint at SS, names its class by start and end cells, and then
reports the worst path of each named class whether it fails or not.

Failing endpoints by class
--------------------------

2,351 endpoints fail setup at SS. None fails hold at FF.

=============================  =========  ==========  ==========
Class                          Endpoints  Worst (ps)  TNS (ps)
=============================  =========  ==========  ==========
Bitonic run word               210        -60.0       -6,692
Bitonic levels (other)         372        -52.8       -11,860
Insertion stage 1 output       172        -48.3       -4,652
Insertion stage 2 output       243        -55.2       -6,574
Insertion stage 3 output       231        -51.6       -7,203
Insertion stage 4 output       200        -43.3       -2,683
Insertion stage 5 output       209        -45.6       -5,243
Insertion stage 6 output       245        -53.2       -6,682
Insertion stage 7 output       222        -45.2       -4,389
Merge unit (other)             218        -50.3       -3,087
Key unit                       8          -53.1       -234
Emitter (other)                2          -10.1       -16
Input ports                    3          -33.6       -59
Scan (flow constraints only)   16         -49.1       -581
=============================  =========  ==========  ==========

Each endpoint is counted once, in the class of its worst path, so a loop register whose worst path
comes in from the stage before is counted under "merge unit (other)".

Worst path of each named class
------------------------------

=============================  ==========  =================================================================
Class                          Worst (ps)  Path
=============================  ==========  =================================================================
Head selector                  +109.1      ``take_b_data`` to ``group_data[33]``
Insertion stage 1 to 7 loops   -9.5        stage 2 (stage 6 -6.3, stage 7 +7.4, stage 4 +10.4, others above +17)
Insertion stage outputs        -55.2       stage 2, ``feedback[1]`` to ``out_data[169]``
Bitonic run word               -60.0       ``stage_second[1]`` to ``run_write_data[32]``
SRAM read                      +348.3      box-store bank 2 ``rd_out[29]`` to ``read_data[29]``
SRAM write                     +333.4      ``bank_data[70]`` to box-store bank 3 ``wd_in[22]``
Emitter push or pop            +238.7      ``current_level[2]`` to ``push_entry[17]``
Clock-gate enables             +319.0      ``emit_clock_enable`` to the emitter gate's ``ENA``
Input ports                    -49.1       ``scan_in[3]`` to ``address_a[3]/SI``; ``ing_single`` -33.6
Output ports                   +13.9       core reset synchronizer to ``ing_ready``
=============================  ==========  =================================================================

The core_clk skew of the released tree is 42.3 ps by sign-off and 41.7 ps by the flow's clock report.
Every register-to-register path loses the part of it between its launch and capture registers, and the
late group (about 230 read-data registers beside the SRAM columns) launches the SRAM-side paths late.

What each class needs
---------------------

- Every failing class lies between -43 and -60 ps, close to the 76 ps that the period lost, so the
  block is short by its cell delay rather than by one structure. SLVT logic cells are 15 to 20% faster
  than LVT in the slow Liberty (NAND2x1, NOR2x1 and XOR2x1 at mid-table), and the paths are 20 to 30
  cells deep, so SLVT cells on the failing cones and a synthesis at 833 ps should recover the 60 ps
  without a new stage.
- The bitonic run word (the fan-out of ``stage_second``) is the worst class. If SLVT cells and sizing
  do not close it, a register copy of ``stage_second`` for the run-word path is the next lever.
- The stage outputs and the two short loops (stages 2 and 6) share the compares of the insertion
  stages, so they need the same SLVT cells. No retiming is needed while they close this way.
- The SRAM paths have over 330 ps to spare both ways, so the macros' clock offset can shrink if the
  tree needs it. Hold into the macros (50 ps) still needs the macros clocked ahead.
- The input port ``ing_single`` needs a shorter path from its west-edge pin, which repair and SLVT
  cells give. Scan paths fail only in the flow's constraints, where ``scan_en`` is free at the functional
  period; sign-off times them in shift mode at 10 ns.
- A tree with about 20 ps of skew returns up to 20 ps on the paths between the late and early groups.

The plan that followed: synthesis at 833 ps with SLVT logic cells (SLVT registers, latches, clock gates
and fractional drives barred), the flow on the updated kit from placement on, and a clock tree whose
macro clock gates hang on their early taps behind a buffer. No RTL change was made up front.
