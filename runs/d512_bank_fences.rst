Derivative bvhb_512: fences for the stack's gated banks
=======================================================

The release asks that each gated bank's flip-flops stay near their gate; in revision D the stack's groups 3
to 7 spread 35 to 50 um. In the signed-off layout (runs/d512_layout.rst, second layout, commit 6d8abae) each
gate stands within 0.8 to 2.9 um of its flip-flops' centre, but the flip-flops of groups 3 to 7 reach 40.6 to
42.7 um from that centre (mean 21 um). Three fence trials, each judged at placement and the second and third
also at global route, tried to pull the groups together. None is adopted: the layout that was signed off
stays, and the item stays open (signoff/pending, README).

How they were run
-----------------

Each trial is the derivative's own placement (``make place VARIANT=512``, 8 threads, on a clean build
folder of a clone of 53245df) with one hook added from the environment. ``flow/trial_bank_fences.tcl``, which
no level sources, gives each named group's flip-flops (the sinks of its clock gate) an exclusive fence
before global placement, sized for the group at ``D512_BANK_DENSITY``:

.. code-block:: text

   PRE_GLOBAL_PLACE_TCL=$PWD/flow/trial_bank_fences.tcl D512_BANK_GROUPS=... D512_BANK_DENSITY=0.6 \
     D512_BANK_COLUMNS=... D512_BANK_GAP=... [D512_BANK_HEIGHT=...] D512_BANK_CENTRE=... make place VARIANT=512
   make d512-eco VARIANT=512                                       # the same trial on to the route
   python3 scripts/bank_spread.py build/bvhb_512/place/bvhb.def --match u_stack

The placement hash does not see the environment: remove ``build/bvhb_512/place_inputs.sha256`` before each
trial. Trial 2 run twice gave the same DEF byte for byte. The spread and wire figures are from
``scripts/bank_spread.py`` (farthest and mean distance of a group's flip-flops from their centre; routed
wire of all nets, of the clock nets and of the nets below the stack's group gates).

Trials
------

1. **Squares for all eight groups**: a 4 x 2 grid of 14.3 um boxes, 3 um apart, centred at (154, 49). The
   flip-flops came within 9.1 to 9.7 um of their centres, but each gate, which may not enter a fence, stood
   7.3 to 7.7 um outside its box. Placement wire rose 18% and global-route wire 14%, the merge unit moved
   north, and the nets crossing the buffer column rose from 201 to 306. Rejected at placement.
2. **Strips in the placer's own order**: eight boxes of 4.97 x 40.5 um, 1.08 um apart, groups 7 to 0 from
   west to east as the unconstrained placement had them, centred at (163, 49). Spread 20.2 to 20.6 um (mean
   10.6 to 11.9). Placement wire +10%, global-route wire +7.4%, no overflow, setup +19.9 ps at SS; but
   core_clk skew at global route rose from 40.7 to 67.3 ps at SS and from 31.4 to 43.7 ps at FF, against
   45.5 ps: the tree builder balances the compact gated branches against the rest only coarsely. Routed on
   through the ECO stage for the wire figures: 0 router violations, setup +22.1 ps, hold +12.5 ps at FF,
   routed wire 342,764 um against 320,998 um (+6.8%), of which the clock nets 24,507 against 25,547 um.
   Rejected: skew beyond the limit, and 21,800 um more signal wire for 1,040 um less clock wire.
3. **Strips for groups 0 and 1 only**, the two that the workload clocks most (56% and 44% of the
   workload run in revision D's gated-bank table, ``make gated-banks``; groups 3 to 7 0.1%), centred at
   (175, 49). Placement wire +1.8%; groups 0 and 1 at
   20.2 and 20.3 um, but groups 2 to 7 spread wider, 28.9 to 44.5 um. Global route: overflow 1 on M4 and
   core_clk skew 56.1 ps at SS; the flow's global-route check stopped it before detailed route.

=====================================  ============  ===========  ===========  ===========
Figure                                 Signed off    Trial 1      Trial 2      Trial 3
=====================================  ============  ===========  ===========  ===========
Groups 3 to 7, farthest flip-flop      40.6-42.7 um  9.1-9.7 um   20.2-20.6 um 34.7-44.5 um
Groups 0 and 1, farthest flip-flop     37.5, 38.2    9.7, 9.7     20.3, 20.3   20.2, 20.3
Placement wire (HPWL)                  261,853 um    309,092 um   288,731 um   266,629 um
Global-route wire                      399,489 um    456,688 um   428,950 um   406,238 um
Global-route overflow                  0             not run      0            1 (M4)
core_clk skew at SS, global route      40.7 ps       not run      67.3 ps      56.1 ps
Setup at SS, global route              +17.8 ps      not run      +19.9 ps     +32.1 ps
Routed wire, clock nets                25,547 um     not run      24,507 um    not run
Routed wire, below the eight groups    3,272 um      not run      2,199 um     not run
=====================================  ============  ===========  ===========  ===========

The signed-off column's placement figures are from the same placement run on the clean clone, whose DEF
equals the working build's placement byte for byte; its global-route and routed figures are from the
working build of the signed-off layout (``build/bvhb_512/grt/stage.log`` and the released DEF).

What limits it
--------------

The stack is read bit by bit through a 30-way selection, so the placer lays each bit of the 30 entries
together and every group spreads over the whole stack. A group's own clock wire is small in any case: below
the eight group gates lie 3,272 um of the 25,547 um of clock wire, because the leaves, whose length follows
the flip-flops' pitch, carry most of it. Fences save at most about 1,000 um of it, most on groups that the
workload almost never clocks, and cost several times that in data wire and the skew margin. No sign-off
power run was made of a trial.
