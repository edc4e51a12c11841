Integration
===========

Amritsar-BVHB is a flat hard block of 228.96 um by 115.56 um, placed once in
each of the eight ray-tracing clusters. The geometry front end feeds it from
the west, the node writer takes its output on the east, and the cluster's
AHB-Lite fabric, clocks, resets and scan reach it from the south. This page
states what the cluster top must provide and what it may assume. The port
behaviour is specified in the interface document.

Placement and routing
---------------------

- Place the block unrotated, so that the ingest pins face the front end on
  the west and the node pins face the node writer on the east.
- The block uses M1 to M7 for signals and M8 and M9 for its grid. Do not route
  cluster signals over it.
- Connect VDD and VSS on M9 only, through the micro-bumps described below.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers. The
block is timed with every input driven by BUFx2_ASAP7_75t_R and every output
loaded with 10 fF. The cluster must meet its side of each budget with the same
assumption.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Interface
     - Edge
     - Clock
     - The cluster's share of the cycle
   * - Ingest (``ing_*``)
     - West
     - ``core_clk``
     - 410 ps for inputs to arrive, 410 ps for ``ing_ready`` to reach its
       register
   * - Node output (``node_*``)
     - East
     - ``core_clk``
     - 360 ps from the block's pin to the node writer's register
   * - AHB-Lite (``ahb_*``)
     - South
     - ``fab_clk``
     - 900 ps each way
   * - Scan
     - South
     - shift, 10 ns
     - 4 ns each way
   * - Clocks and resets
     - South
     -
     - Asynchronous resets, no budget

The budgets hold only if the front end, the block and the node writer see one
balanced ``core_clk``, so the cluster must balance its tree to all three at the
block's mean register arrival, which the section on the clock tree gives.

Front end
---------

- Send two boxes a beat. Raise ``ing_last`` on the final beat of every chunk,
  a full chunk of 1,024 primitives included.
- Use ``ing_single`` only on the final beat, together with ``ing_last``.
- Send at most 1,024 primitives a chunk. The block keeps the first 1,024 and
  drops the rest of the chunk, and a full chunk without ``ing_last`` costs the
  whole next chunk as well.
- After a core reset, abandon the chunk in progress and restart it from
  primitive 0. The first beat that the block accepts after the reset always
  starts a new chunk.

Node writer
-----------

- Take a node in every cycle in which ``node_valid`` is high. There is no
  ready.
- A chunk of N primitives gives N - 1 nodes, the root last with ``node_last``,
  and a chunk of one primitive gives none. The latency from the closing beat to
  ``node_last`` depends only on N, and is the same for every full chunk, at
  most 3,200 ``core_clk`` cycles at the block's ``MERGE_WIDTH`` of 8.
- A core reset ends a chunk without ``node_last``. Discard the nodes of that
  chunk and release what was reserved for it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - What the cluster provides
   * - ``core_clk``
     - 909 ps (1.1 GHz) in functional mode, 10 ns in shift mode. The pin is
       at the middle of the south edge.
   * - ``fab_clk``
     - 2,000 ps in functional mode, 10 ns in shift mode, asynchronous to
       ``core_clk``
   * - ``core_rst_n``
     - Active low, asynchronous. Hold it for at least 4 ``core_clk`` cycles
       with both clocks running.
   * - ``fab_rst_n``
     - The AHB bus reset, active low, asynchronous. Hold it for at least 4
       ``fab_clk`` cycles with both clocks running, and keep every AHB master
       at IDLE while it is asserted. The interconnect must drive
       ``ahb_hready`` high at one ``fab_clk`` edge or more during it, as AHB
       interconnects do, because the slave's address-phase registers have no
       reset.

Either reset can be applied alone. A fabric reset leaves the chunk in progress
to finish, and the block starts no new chunk until software sets
CONTROL.enable again. A core reset loses the chunk in progress at both ends
and keeps CONTROL.

Clock tree
----------

The block's insertion delay is the mean arrival of each clock at its
registers. Sign-off measures it in the release gate (signoff_release at
6f22ef4):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Frozen, SS
     - Frozen, FF
     - ECO, SS
     - ECO, FF
   * - ``core_clk`` mean register arrival
     - 237.8 ps
     - 145.2 ps
     - 238.8 ps
     - 145.8 ps
   * - ``fab_clk`` mean register arrival
     - 92.1 ps
     - 55.6 ps
     - 92.5 ps
     - 55.8 ps
   * - Port registers, farthest from the ``core_clk`` mean
     - 5.8 ps
     - 7.9 ps
     - 5.8 ps
     - 8.0 ps
   * - ``core_clk`` skew over all registers
     - 42.3 ps
     -
     - 42.3 ps
     -

Balance the cluster's ``core_clk`` to the block's clock pin so that the front
end and the node writer are clocked at the mean arrival. Every register on a
port path lies within 8.0 ps of that mean at every corner, against sign-off's
bar of 45.5 ps (5% of the period), and the Liberty views carry each port
register's own arrival in their arcs. You therefore time each port against the
mean and add no margin for the block's internal skew.

The skew over all registers is 42.3 ps against the same bar of 45.5 ps, which
is the least margin of any bar in the block. It comes from one group of
registers. The flow's arrival table of the frozen block
(``build/bvhb/final/final_clock_arrivals.tsv``, 12,842 ``core_clk`` registers)
groups as follows:

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - Registers
     - Count
     - Arrival at SS
     - Arrival at FF
   * - Read data of the box store (48) and of SRAM buffers A (37) and B (123),
       the box store's bank controls (19) and buffer B's request (6)
     - 233
     - 266.0 to 271.5 ps
     - 157.2 to 161.2 ps
   * - All other registers
     - 12,609
     - 229.8 to 244.1 ps, mean 237.1 ps
     - 140.1 to 152.6 ps, mean 144.4 ps
   * - Port registers, among the others
     - 312
     - 231.5 to 241.8 ps
     - 140.1 to 152.1 ps

The 233 registers arrive 28.9 to 34.4 ps after the mean of the others at SS,
and 12.7 to 16.8 ps after it at FF. Without them the skew would be 14.3 ps at
SS. None of them sits behind a clock gate. They hang on the branch of the tree
below the level-two buffer ``clkbuf_2_2__f_core_clk`` (a BUFx4). The clock
tree stage moves the clock gates of the four box-store macros onto that
buffer's net, so that the macros are clocked ahead of the registers that feed
them, and the gates lie up to 78 um from the buffer (the stage's log,
``build/bvhb/cts/stage.log``). The added load and wire slow the buffer and
everything below it. The ECO keeps the clock tree, so its skew is the same.

Every path that starts or ends at one of these registers is internal to the
block and is signed off with the late clock included. None of them is a port
register, so the cluster top needs no assumption about them. Note that any
later change of the block's clock tree has only 3.2 ps left under the bar.

Power
-----

The block's grid ends in wide M8 and M9 straps. It assumes that the cluster
places micro-bumps over it on M9 in this pattern:

- VDD and VSS alternate every 20 um along each row,
- rows are 35 um apart,
- adjacent rows are offset by 20 um,

which gives 3 rows of 11 bumps over the block, 17 on VDD and 16 on VSS. The
static IR drop of the block is signed off at 3% per rail, counted from the
bump pads. The drop in the bumps, the package and the cluster's own
distribution adds to it and must be budgeted at the cluster level within the
accelerator's total. The block draws an estimated 80 to 110 mW at 1.1 GHz,
with up to about 19 W/mm2 locally over the buffer columns.

Scan
----

``scan_en`` is 0 in functional mode and 1 in shift mode, and is the test
enable of every clock gate in the block. There are 16 chains, from
``scan_in[j]`` to ``scan_out[j]``. Chains 0 to 14 are on ``core_clk`` and
chain 15 is on ``fab_clk``, and the interface document gives their lengths.
Shift at 100 MHz (10 ns on both clocks). Assert both resets before
functional use, while ``scan_en`` is still 1 or in any cycle after it falls.
From the first shift cycle until both domains have entered reset, the outputs
carry no meaning.

Speed grade bvhb_1200
---------------------

The 1,200 MHz grade is the same block for the cluster's faster bin. It has the function, ports, pin
order and outline of the other levels and takes the same place in the cluster. It is built anew from
the same RTL on the updated kit, so nothing in its layout is shared with the frozen block. Use its own
views (``make views-grade`` writes ``build/views/g1200/``, and the LEF, Liberty and pin order are
committed in ``views/g1200/``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Frozen and ECO levels
     - Grade
   * - ``core_clk`` period at SS
     - 909 ps
     - 833 ps
   * - Cells
     - LVT and RVT
     - LVT, RVT and 3.4% SLVT logic cells
   * - ``core_clk`` mean register arrival, SS
     - 237.8 ps (frozen), 238.8 ps (ECO)
     - 226.9 ps
   * - ``core_clk`` skew over all registers
     - 42.3 ps
     - 19.2 ps
   * - Port registers, farthest from the mean
     - 7.9 ps (frozen), 8.0 ps (ECO)
     - 6.4 ps
   * - Power, workload at TT
     - 82.0 mW (frozen), 82.1 mW (ECO)
     - 89.9 mW at 833 ps (estimate)
   * - Static IR drop, worse rail
     - 1.30%
     - 1.43% (estimate)

The grade's figures come from its sign-off at aff89ad (runs/signoff_1200.rst), the others from the release
1.0 gate.

The port budgets are the same numbers of picoseconds as for the other levels, so the front end and the
node writer keep the same logic depth, in a shorter period. Balance the cluster's ``core_clk`` to the
grade's own mean arrival, which is 12 ps earlier at SS than the frozen block's. The grade's macro clocks
run 15 to 27 ps ahead of its registers at FF (23 to 50 ps in the other levels), which only the block's
own timing sees.

The grade's fabric tree is delayed to the core tree's insertion, so that in shift mode, where both
clocks share the tester's edge, the scan inputs meet hold against either clock without long chains of
hold buffers. Its ``fab_clk`` registers arrive at 242.0 ps at SS and 141.3 ps at FF (core_clk 226.9 and
137.6 ps), against about 92 and 56 ps in the other levels. Balance the cluster's ``fab_clk`` to the
grade's own fabric arrival: the AHB budgets count from it, as in the other levels.

Compact derivative bvhb_compact
-------------------------------

The derivative is the block for the next cluster, where its area counts eight times. It has the function,
ports, clocks, port budgets and pin order of the frozen block in a die of 212.112 x 105.84 um
(22,450 um2, 15.2% less than 228.96 x 115.56 um). It is built anew from the same RTL on the updated kit,
so nothing in its layout is shared with the other levels. Use its own views (``make views-compact``
writes ``build/views/compact/``, and the LEF, Liberty and pin order are committed in
``views/compact/``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Frozen and ECO levels
     - Compact derivative
   * - Die
     - 228.96 x 115.56 um
     - 212.112 x 105.84 um
   * - Pin positions along the west and east edges
     - as placed
     - the frozen block's times 0.9159
   * - Pin positions along the south edge
     - as placed, ``core_clk`` at 114.48 um
     - the frozen block's times 0.9264, ``core_clk`` at 106.056 um
   * - Cells
     - LVT and RVT
     - LVT, RVT and 5.0% SLVT logic cells
   * - ``core_clk`` mean register arrival, SS and FF
     - 237.8 and 145.2 ps (frozen)
     - 253.7 and 152.5 ps
   * - ``fab_clk`` mean register arrival, SS and FF
     - 92.1 and 55.6 ps (frozen)
     - 264.0 and 154.1 ps
   * - ``core_clk`` skew over all registers
     - 42.3 ps
     - 21.6 ps
   * - Port registers, farthest from the mean
     - 7.9 ps (frozen), 8.0 ps (ECO)
     - 6.3 ps
   * - Bumps over the block
     - 3 rows of 11, 17 VDD and 16 VSS
     - 3 rows of 10, 15 VDD and 15 VSS
   * - Power, workload at TT
     - 82.0 mW (frozen), 82.1 mW (ECO)
     - 82.6 mW (estimate)
   * - Static IR drop
     - VDD 1.13%, VSS 1.30%
     - VDD 1.35%, VSS 1.20% (estimate)

The derivative's figures come from its sign-off (runs/signoff_compact.rst), the others from the release
1.0 gate.

Every pin keeps its edge, layer and order. Each pin field is laid out on the frozen die and its ends are
scaled with the edge, so a pin lies within 0.06 um of its frozen position times the edge's scale, and
``core_clk`` stays at the middle of the south edge. Route the cluster's ingest, node and AHB wiring to
these positions, not to the frozen block's.

The derivative uses the grade's clock plan at 909 ps. Balance the cluster's ``core_clk`` to its mean
arrival, 16 ps later at SS than the frozen block's. Its fabric tree is delayed to the core tree's
insertion, as in the grade, so balance ``fab_clk`` to the derivative's own fabric arrival, which is about
172 ps later at SS than the frozen block's. The AHB budgets count from it.

The bump pattern is the frozen block's (VDD and VSS alternating every 20 um in rows 35 um apart, adjacent
rows offset by one bump), which on the smaller die gives 3 rows of 10 bumps, as many on each rail. The
macro power of the drop analysis is the frozen block's (4 mW a 128x64 macro, 6 mW a 256x64). VDD is the
worse rail at 1.35% of the 3%, with its worst point over the south end of buffer B (123.7, 19.4 um), and
VSS reaches 1.20% over buffer A (30.8, 63.1 um), from the drop maps of the derivative's sign-off. The
derivative takes about the frozen block's power in 85% of its area,
so the cluster's grid over it carries about 18% more power for each unit of area.

Revision B
----------

Revision B is the ECO level with a 32-bit chunk count and a revision number
in STATUS. Nothing changes at the pins. It has the ECO level's outline, ports,
pin shapes, layers and pin order, its clocks, port budgets and bump pattern,
so it takes the ECO level's place in the cluster without a change to the
cluster's wiring. Time it with its own views. The Liberty views of the
released levels have no arc on bits 19, 21, 23, 24, 26 to 29 and 31 of
``ahb_hrdata``, which are constant 0 there, while revision B drives every bit
from ``fab_clk``. Its scan chains are longer (the interface document gives the
lengths), so scan patterns of the ECO level do not apply to it. The grade and
the compact derivative stay at the released register map.

What changes for software:

- Read STATUS[31:24] to find out which level you run on. It reads 0 on every
  released level and 1 on revision B, with OKAY on both. The ID is the same on
  every level, and 0x01C is unmapped on every level, so a read there ends in
  ERROR, which your master turns into a bus fault.
- Mask STATUS[31:24] when you test the phase or the flags. A driver that
  compares the whole STATUS word with 0 to find the block idle never sees 0
  on revision B.
- CHUNKS is 32 bits wide on revision B. Take the difference of two reads
  modulo 2^32 there and modulo 65,536 on a released level, and read it at
  least once in each wrap time that the interface document gives. One read
  is consistent across a carry, so you need not read it twice.
- CHUNKS[15:0] is the same count on every level. A driver that reads only
  the lower half and counts modulo 65,536 runs unchanged on revision B, with
  the released wrap time.

Revision C
----------

Revision C is revision B with a clear that also restarts the chunk count. It
is a metal-only change of revision B, so every cell keeps its place and the
pins, outline, layers, clocks, port budgets, bump pattern and scan chains are
revision B's. It takes revision B's place in the cluster without a change to
the cluster's wiring. Time it with its own views. The change reaches the
logic in front of the count's flip-flops, so scan patterns must be generated
for revision C's netlist.

What changes for software:

- Read STATUS[31:24] to find out which level you run on: 0 on every released
  level, 1 on revision B and 2 on revision C.
- On revision C a write of ERROR_CLEAR with bit 0 set clears ERRORS and also
  restarts CHUNKS at 0, while LATENCY keeps its value. A driver that clears
  errors on revision C therefore restarts its chunk count as well. After the
  clear, CHUNKS holds the chunks completed since the clear, so count from 0
  and not from your last read. A driver written for revision B that clears
  errors in mid-frame loses the frame's count so far on revision C. On
  revision B and the released levels the clear leaves CHUNKS alone.
- Wait until clear_pending (ERROR_CLEAR[0]) reads 0 and then 16 ``fab_clk``
  cycles more before you read the cleared count.
- A chunk that completes while the clear is pending can fall on either side
  of it. For an exact count of a frame, clear while no chunk can complete,
  for example between frames with CONTROL.enable clear and the phase at 0.

Revision B's spare cells make revision C possible in metal only, but they
limit what a later metal-only change can do. All spare flip-flops hang on
``core_clk`` leaves, and none is on ``fab_clk``. A change that needs a fabric
flip-flop or a new synchronizer between the clocks, such as a request bit of
its own for restarting the count, cannot be made in metal only. It needs a
functional ECO that places new cells, as revision B did.

Revision D
----------

Revision D is revision C rebuilt from synthesis with its clocks gated for
lower power. It has the frozen block's outline, pins (shapes, layers,
positions and order), macro places, power grid and bump pattern, so its
abstract has the frozen block's outline and pins, and it takes revision C's
place in the cluster without a change to the cluster's wiring. Every cell is
placed and routed anew on the updated kit, so it is a full-mask revision in
which every mask changes, and nothing in its layout is shared with revision
C's. ``make views-revd`` writes its views into ``build/views/revd/`` from the
database that ``make revd-eco`` builds.

What changes for the cluster:

- Time it with its own Liberty views, which are new because every path and
  the clock tree are rebuilt. Balance ``core_clk`` and ``fab_clk`` to
  revision D's own mean register arrivals, which its views and its sign-off
  record give. The port budgets are those of every level.
- Its logic is planned to draw at most 13.0 mW on the workload at TT, against
  16.34 mW on revision C, and the macros draw as before. The Liberty views
  hold timing only, as at every level, so take revision D's power for the
  cluster's budget from its sign-off record (``runs/signoff_revd.rst``). The
  drop limit of 3% per rail and the macro power of the drop analysis are the
  frozen block's.
- Revision D has 68 clock gates against revision C's nine, and ``scan_en`` is
  the test enable of every one. Hold ``scan_en`` at 1 for the whole shift, so
  that every gate passes the clock, and at 0 in functional mode. The chains
  are restitched by location, so generate scan patterns for revision D's
  netlist.
- Its spare cells keep revision B's capacity, and four spare flip-flops on
  ``fab_clk`` stand beside the AHB slave. A later metal-only change of
  revision D can therefore add a fabric register bit, which revision C
  cannot.

What changes for software:

- STATUS[31:24] reads 3 on revision D (0 on every released level, 1 on
  revision B and 2 on revision C). A driver that refuses every revision
  number but 2 must also accept 3.
- STATUS, CHUNKS, LATENCY and ERRORS read 0 after a fabric reset until the
  first snapshot after the core leaves reset, even when the fabric leaves
  reset first. On revision C and earlier levels, wait until core_in_reset has
  read 0 and 16 more ``fab_clk`` cycles before you trust them.
- A clear that meets a core reset completes once, and a write of
  ERROR_CLEAR made after clear_pending has read 0 always starts a clear. On
  revision C and earlier levels, check ERRORS after such a clear and write
  ERROR_CLEAR again if needed.
- Everything else is revision C's, the clear that also restarts CHUNKS
  included, and every register access takes the same cycles.

Derivative bvhb_512
-------------------

The derivative bvhb_512 is the block for clusters that rebuild their dynamic
geometry every frame. It builds chunks of up to 512 primitives with revision
D's function and register map, in about half the latency, with three SRAM
macros instead of twelve. Its ports, their widths, the order of the pins along
each edge, the clocks, the port budgets and the bit positions of the node word
are the block's, so the cluster wires it like the block. It is built from
synthesis on the updated kit in an outline of its own, so nothing in its
layout is shared with the other levels, and you must use its own views.
``make views-d512`` writes them into ``build/views/d512/`` from the database
that ``make d512-eco`` builds, and the LEF, Liberty and pin order are
committed in ``views/d512/``.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Item
     - Revision D
     - bvhb_512
   * - Die
     - 228.96 x 115.56 um
     - 211.68 x 105.84 um
   * - Pins
     - The frozen block's
     - The same ports and the same order along each edge, placed along the
       new edges
   * - LEF abstract, Liberty views, pin order
     - Revision D's
     - New, written from the derivative's layout
   * - SRAM macros
     - 8 ``fakeram7_128x64`` and 4 ``fakeram_256x64``
     - 2 ``fakeram7_64x256`` and 1 ``fakeram_256x128``
   * - Macro power in the drop analysis
     - 56 mW
     - 36 mW, 12 mW for each macro
   * - Bumps over the block
     - 3 rows of 11, 17 VDD and 16 VSS
     - 3 rows of 10, 15 VDD and 15 VSS (``signoff/bvhb_512_bumps.toml``)
   * - Power, workload at TT
     - 75.7 mW, logic 9.79 mW
     - 48.4 mW, logic 9.26 mW
   * - Clock arrival at SS, sign-off's figure
     - ``core_clk`` 282.0 ps, ``fab_clk`` 301.4 ps
     - ``core_clk`` 287.7 ps, ``fab_clk`` 290.3 ps
   * - Latency of a full chunk
     - 3,101 cycles
     - 1,545 cycles, at most 1,600
   * - ID at 0x000
     - 4256_4842 (hex)
     - 4256_4835 (hex)

The figures are from the sign-off runs of the layouts with the reset mends,
signoff_revd_mends and signoff_d512_mends (``runs/reset_mends.rst``). Power
rests on typical-only SRAM views and is an estimate. bvhb_512's Liberty view
gives the setup of ``ing_valid`` at SS 14.3 ps above the block's own timing
(57.9 against 43.6 ps), so a top that times it there sees that input
pessimistically. Every other arc of both levels' views lies within 10 ps of
the block.

What changes for the cluster:

- Place the block to its own abstract. Every pin keeps its edge, layer and
  order, and its position follows the new edge, so route the cluster's
  ingest, node and AHB wiring to the derivative's pin order file and not to
  the block's.
- Time it with its own Liberty views, and balance ``core_clk`` and
  ``fab_clk`` to its own clock arrivals (table above). The port
  budgets are those of every level.
- The bump pattern is the block's (VDD and VSS alternating every 20 um in
  rows 35 um apart, adjacent rows offset by one bump), laid over the new
  outline. The drop limit is 3% per rail, counted from the bump pads, with
  12 mW for each macro in the drop analysis. Take the derivative's power for
  the cluster's budget from its sign-off record.
- Generate scan patterns for the derivative's netlist. It has 16 chains as
  the block does, and ``scan_en`` is the test enable of every clock gate.

What changes for the front end:

- Send at most 512 primitives a chunk, and raise ``ing_last`` on the final
  beat of every chunk, a full chunk of 512 included. The derivative keeps
  the first 512 primitives, sets ERRORS bit 0 and drops the beats after the
  512th primitive up to ``ing_last``.

What changes for the node writer:

- Only the latency. A chunk of N primitives takes 523 + 2(N - 1) cycles from
  the closing beat to ``node_last``, and a full chunk 1,545 cycles
  (signoff_d512_record, at most 1,600), the same for every full chunk. Set
  the fixed schedule to these figures.
- The node word keeps the block's layout, with node numbers and indices below
  512 and the unused high bits 0. A chunk gives at most 511 nodes, so a
  reservation made for the block's 1,023 nodes is large enough.

What changes for software:

- Read the ID to tell the derivative and its chunk size from the block.
  STATUS[31:24] reads 3 on both the derivative and revision D, so the
  revision number alone does not tell them apart.
- Everything else is revision D's, the clear that also restarts CHUNKS
  included. CHUNKS wraps sooner, because the chunks are shorter (the
  interface document gives the wrap times).

Hand-off views
--------------

You build the views for the cluster top with ``make views``. It reads the
frozen block's final DEF and GDS (``build/bvhb/final/``) and writes into
``build/views/frozen/``. ``make views-eco`` does the same for the ECO database
(``build/eco/bvhb_eco.def`` and ``bvhb_eco.gds``) on the kit update's platform
in ``build/eco/kit/``, and writes into ``build/views/eco/``. ``make views-grade``
reads the grade's ECO database (``build/bvhb_1200/eco/``) on the same platform
and writes into ``build/views/g1200/``, and ``make views-compact`` reads the
derivative's (``build/bvhb_compact/eco/``) and writes into
``build/views/compact/``. No views target rebuilds the layout, so run
``make final``, ``make eco``, ``make grade-eco`` or ``make compact-eco`` first. A missing
input stops the target with a hint. The views are redone only when the
content of the DEF, the GDS, the technology LEF or the extraction rules
changes, or the script that writes them. The SDC files are also redone when
the block's constraints change.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Contents
   * - GDS
     - ``bvhb.gds``
     - Copy of the level's GDS
   * - LEF
     - ``bvhb.lef``
     - Abstract from ``write_abstract_lef``: outline, signal pins, the VDD
       and VSS pins, and every layer that the block uses blocked over the die
   * - Liberty
     - ``bvhb_slow.lib``, ``bvhb_typical.lib``, ``bvhb_fast.lib``
     - Timing model from ``write_timing_model`` at the SS, TT and FF corners
   * - Netlist
     - ``bvhb.v``
     - Routed netlist without fill, decap and tap cells
   * - SPEF
     - ``bvhb_slow.spef``, ``bvhb_typical.spef``, ``bvhb_fast.spef``
     - Parasitics of each corner, extracted from the level's DEF
   * - SDC
     - ``sdc/bvhb_func_slow.sdc``, ``_typical``, ``_fast``, and the same for
       ``shift``
     - Constraints of the functional and the scan shift mode at each corner,
       written by the timer from the routed block. Each file stands alone
       (see below).
   * - Pin order
     - ``bvhb_pins.csv``
     - Every signal pin with its direction, edge, layer and position, in um
       from the south-west corner along its edge

Every view is written in a session of its own. Each corner's SPEF is
extracted with that corner's rules. ASAP7 has one set of rules, so the three
SPEF files of the frozen level are the same. The ECO level extracts with the
rules of the kit update, whose capacitance is 10% higher on M1 to M5. Each
Liberty view is written in a session that holds only its corner's libraries
and SPEF, because with several corners loaded every view takes the slow
corner's clock-to-output, which would hide hold misses at the cluster top.
The Liberty views are written from the layout's constraints without
``set_driving_cell``, since the timing model would otherwise count the clock
port's driver into every arc. Those constraints leave ``scan_en`` free, so the
scan ports have arcs too. The writer leaves out
exceptions given with ``-through`` or ``-to`` (the ``scan_en`` paths between
the clocks, the reset bounds and the crossings), so those arcs are timed as
plain paths and can be pessimistic.

Constraints of the views
~~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints (``constraints/bvhb_func.sdc`` and
``bvhb_shift.sdc``) count each port budget from the mean clock arrival at the
registers, and find that arrival with a helper of the sign-off command, which
is not part of the hand-off. The views therefore carry SDC files of their own,
one for each mode and corner, which name no other file. ``make views`` writes
each in an OpenROAD session that loads the level's DEF with the libraries and
parasitics of that corner only, reads the mode's constraints with the clock
tree built, and writes them back with ``write_sdc``. Every port delay then
counts from a register clock pin given with ``-reference_pin``: for each
clock, the register nearest the mean arrival at that corner, as the block's
own constraints choose it when timed there. Time each corner with its own
file. An insertion delay given as a number would hold at one corner only, and
one register for all corners lay 3.8 ps from the SS mean on the grade, so
that its output budgets were looser than the block's own. The mean
``core_clk`` arrival on the frozen level's SPEF is 242.7 ps at SS, 183.1 ps
at TT and 150.3 ps at FF (243.5, 183.7 and 150.8 ps after the ECO, 230.5,
172.9 and 141.7 ps on the grade).

The reference is a pin inside the block, so the files serve when you time the
block flat from its netlist and SPEF. With the Liberty views, the cluster's
own constraints apply.

Each file begins with a heading that names its mode and corner, each clock's
reference register with its arrival and the mean, the earliest and the latest
register, and the reason for the exceptions. The writer drops
the comments of the block's constraints and puts every port and pin on a line
of its own. It names the macros' Liberty libraries in their derates
(``fakeram7_128x64``, ``fakeram_256x64``), and gives the port driver by cell
name alone, so that the timer takes the cell of the corner it reads.

Shift mode needs care in a timer built on OpenSTA. With ``scan_en`` held at 1,
such a timer disables the rising arc through the kit's clock gate
(``ICGx2_ASAP7_75t_L``), so the registers behind clock gates get no clock in
shift mode. An OpenROAD session on the frozen DEF with the block's own shift
constraints left 18,261 endpoints unconstrained at SS. Sign-off reports none in
shift mode, so its own session does not show this. In such a timer the mean of
the shift mode is taken over the registers without a clock gate (246.5 ps at SS
on the frozen level), and the reference register of the shift file has no
clock gate, so its budgets stand in any timer. Time the shift mode in a timer
that passes the clock through a gate whose test enable is held at 1.

Timing the block at the cluster top
-----------------------------------

The Liberty views hold the block's clock insertion delay as clock tree path
arcs. Their clock-to-output arcs have no on-chip variation derate, and their
setup arcs include the block's 5% derate. Neither holds clock uncertainty.
Time the block at the cluster top as follows:

- Propagate ``core_clk`` and ``fab_clk``. With an ideal clock the timer takes
  the insertion delay off every clock-to-output arc (240 ps for ``core_clk``
  in the committed slow view).
- Derate the block's cell by 5% like every other cell, and give its checks no
  derate of their own. The views then reproduce the block's own timing (see
  the check below).
- Apply the clock uncertainty once, at the top.
- Load one corner of the views in each session, as sign-off does.

No port of the block has a path to or from an SRAM macro without a register
between, so no port arc rests on the macros' typical-only timing view. The
minimum period of each clock in the views follows from the block's internal
paths, those through the SRAMs included, and is an estimate at SS and FF.
Hold arcs are not compared with the block.

Checks of the views
-------------------

``make views`` then reads the views back. Each step runs in a session of its
own, and a session that crashes, runs out of time or leaves a figure out
fails the check:

- The abstract is read with ``read_lef`` and must have the die's size, supply
  pins, and exactly the signal pins of the pin order.
- Each Liberty view is read in ``sta`` into a wrapper that ties every pin to a
  port of its own. It must have exactly the pins of the pin order, and all
  three views the same number of arc sets. The wrapper is timed with
  propagated clocks, the 5% cell derate and 10 fF on each output.
- The routed block is timed at each corner from its DEF, that corner's SPEF,
  the full cell libraries and the constraints of the Liberty views, with zero
  delay on the sample ports and no clock uncertainty. Every cell with signal
  pins must have a timing view.
- For the sample ports ``node_valid``, ``node_data[0]``, ``ing_ready``,
  ``ahb_hreadyout`` and ``ahb_hrdata[0]`` (clock-to-output) and
  ``ing_valid``, ``ing_box[0]`` and ``ahb_hsel`` (setup), rise and fall, the
  view and the block must agree within 10 ps or 5%, whichever is larger. The
  view of the next corner misses the block's clock-to-output at these ports
  by 66 ps or more.
- Every clock-to-output of the sample ports must fall from slow to typical to
  fast.
- The ``sdc`` folder must hold exactly one file for each mode and corner,
  and no file may run ``source``, call a command that reads a file, or name a
  file or path. A file that does is not timed. A file whose first line names
  another mode or corner is refused.
- Each SDC file is timed in ``sta`` at its own corner only (SS, TT or FF),
  with only the kit's libraries of that corner, the level's netlist and that
  corner's SPEF. The block's own constraints of the mode are timed at the same
  corner in OpenROAD, with the kit's LEFs, as sign-off times them. The worst
  setup and the worst hold slack, over all paths, over the paths from inputs
  and over the paths to outputs, must agree within 1 ps. The block's own
  constraints are not timed in ``sta``, because there the helper counts the
  SRAM clock pins into the mean, which moved the ECO level's functional mean
  at TT by 0.04 ps and chose a register 1.3 ps away.

The self-test, which ``make views`` also runs, gives the check swapped slow and
fast views, an abstract without ``node_valid``, and a slow view whose
``node_valid`` clock-to-output is 50 ps late. For the SDC it gives copies of
the block's own constraints, which source the helper, the functional SS file
without its reference registers, the same file given as the FF file, and the
same file with the latest ``core_clk`` register as its reference (11.6 to
34.7 ps from the block). Each must fail with its own message, so a crash or
another failure does not count.

The views of both levels at ``MERGE_WIDTH`` = 8 (``make views`` and ``make
views-eco`` at commit e69c051, on the layout of commit d244a9e and its ECO)
read back as follows. The abstract is 228.96 um by 115.56 um with 417 signal
pins and the VDD and VSS pins, the same at both levels.

.. list-table::
   :header-rows: 1
   :widths: 18 28 28 26

   * - Level, corner
     - ``node_valid`` rise clock-to-output, view and block (ps)
     - ``ing_valid`` rise setup, view and block (ps)
     - Largest difference of the sampled figures (ps)
   * - Frozen, slow
     - 618.2 and 617.7
     - 96.7 and 96.7
     - 2.7 (``ing_valid`` fall setup)
   * - Frozen, typical
     - 438.5 and 438.4
     - 43.9 and 43.9
     - 3.0 (``ing_valid`` fall setup)
   * - Frozen, fast
     - 338.1 and 337.8
     - 18.4 and 18.3
     - 1.9 (``ing_valid`` fall setup)
   * - ECO, slow
     - 624.6 and 623.5
     - 97.2 and 97.2
     - 3.6 (``ing_valid`` fall setup)
   * - ECO, typical
     - 442.2 and 442.1
     - 44.2 and 44.2
     - 3.1 (``ing_valid`` fall setup)
   * - ECO, fast
     - 340.7 and 340.4
     - 18.6 and 18.5
     - 1.9 (``ing_valid`` fall setup)

The ``ing_valid`` setup of the views is later than the block's, so it errs on
the safe side. The figures of every sample are in
``build/views/LEVEL/check/agreement.tsv``.

The SDC files of every level (``make views``, ``views-eco``, ``views-grade``
and ``views-compact`` at commit d2a8c3f, on the released layouts and the
derivative's) agree with the block's own constraints to within 0.005 ps in
all 36 figures of each level. Some of them, the written file's figure first:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - func setup at SS (ps)
     - func setup at TT (ps)
     - func hold at FF (ps)
     - shift hold at FF (ps)
   * - Frozen
     - 21.99 and 21.99
     - 178.30 and 178.30
     - 8.10 and 8.10
     - 8.61 and 8.61
   * - ECO
     - 16.96 and 16.96
     - 178.04 and 178.04
     - 12.54 and 12.54
     - 15.12 and 15.12
   * - Grade (833 ps)
     - 18.65 and 18.65
     - 149.44 and 149.44
     - 13.16 and 13.16
     - 13.47 and 13.47
   * - Compact
     - 37.61 and 37.61
     - 214.08 and 214.08
     - 9.84 and 9.84
     - 12.54 and 12.54

These sessions read the views' SPEF, so their slack differs by a few
picoseconds from sign-off's, which extracts the layout itself. The figures
are in ``build/views/LEVEL/sdc_check/written/agreement.tsv``. A path that
the timer leaves without a clock in shift mode is in neither session.

Committed views
---------------

The LEF, the Liberty views and the pin order of each level are committed in
``views/frozen/``, ``views/eco/``, ``views/g1200/`` and ``views/compact/``. Sign-off holds each
level's files equal to the ones in ``build/views/LEVEL/`` (Liberty figures within 1%). After a
change to the layout, run ``make views``, ``views-eco``, ``views-grade`` or ``views-compact`` and copy these
five files into the level's folder. The GDS, netlist, SPEF and SDC are never
committed.
