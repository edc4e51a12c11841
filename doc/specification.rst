Specification
=============

Amritsar-BVHB is the bitonic-merge BVH builder of the cloud ray-tracing
accelerator. It builds one bounding-volume hierarchy for each chunk of up to
1,024 primitives, at a fixed latency, so that the node writer to its east can
reserve memory on a fixed schedule. The accelerator places eight copies, one
per ray-tracing cluster. The block is flat on ASAP7 with twelve SRAM macros,
and is designed for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). It is built
with a merge width of 8, at which synthesis gives 44,460 cells (see Sizes).

What you see at the ports and registers is specified in the interface
document, which holds every rule that verification needs (box, key and node
formats, chunk rules, registers, resets and the outcome where requests meet).
This page describes how the block meets it.

Data flow
---------

A chunk enters on the west edge at two boxes a cycle. The key unit turns each
box into a 31-bit key and writes the box, rounded outward to 8 bits per axis,
into the box store. The bitonic unit sorts each group of eight keys into a run
and writes it as one word into buffer A. The merge unit merges runs pairwise in
seven passes, reading one buffer and writing the other, so that the sorted
chunk ends in buffer B. The emitter walks the sorted keys, reads the leaf boxes
from the box store and sends every internal node out on the east edge. Data
never turns back west.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Unit
     - Module
     - Job
   * - Ingest and key
     - ``bvhb_key``
     - Accepts beats, applies the chunk rules, forms the centroid, Morton code
       and key, counts primitives, starts the box write
   * - Box store
     - ``bvhb_box_store``
     - Four 256x64 macros with a two-stage write pipeline
   * - Bitonic
     - ``bvhb_bitonic``
     - Gathers eight keys, sorts them in a 6-level network of 24 comparators,
       writes one run word
   * - Key buffers
     - ``bvhb_key_buffer`` (two)
     - Four 128x64 macros each. One word holds eight consecutive records.
   * - Merge
     - ``bvhb_merge``
     - Read scheduler, head selector, insertion network, drain and realign
   * - Emitter
     - ``bvhb_emitter``
     - Key and box prefetch, 31-entry stack, node format
   * - Control
     - ``bvhb_control``
     - Phases (idle, ingest, merge, emit), clock enables, latency counter,
       sticky errors
   * - Registers
     - ``bvhb_regs``
     - AHB-Lite slave on ``fab_clk``
   * - Crossings
     - ``bvhb_sync``, ``bvhb_handshake``
     - Two-flop synchronizer and request/acknowledge snapshot
   * - Wrappers
     - ``bvhb_sram_128x64``, ``bvhb_sram_256x64``, ``bvhb_clock_gate``
     - Every macro and clock gate sits behind a wrapper

Inside the core every unit output is registered. The bitonic, merge and emitter
units run on clocks gated by their phase, and each macro clock is gated by its
chip enable. Units report completion with a one-cycle done pulse, and the
control keeps their clock on for at least one edge after it.

Memories and record layout
--------------------------

A record is the 31-bit key {Morton code[20:0], primitive index[9:0]}. The
index makes every key of a chunk unique.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Memory
     - Macros
     - Layout
   * - Box store
     - 4 x ``fakeram_256x64``
     - Bank = index[1:0], word = index[9:2]. The 48-bit stored box is in
       bits 47:0, and bits 63:48 are written 0. Two boxes are written a cycle
       (the two primitives of a beat fall in different banks).
   * - Buffer A, buffer B
     - 4 x ``fakeram7_128x64`` each
     - Record r of the chunk is in bank (r / 2) mod 4, word r / 8, half r mod 2
       (bits 30:0 or 62:32). Bits 31 and 63 are written 0. One read returns
       the eight records of a word, so one run group a cycle.

Every macro is single port. Read data is valid three cycles after the request
(input register, macro, output register). A read and a write to one buffer in
one cycle is illegal and is caught by an assertion in simulation.

A partial chunk is padded to 1,024 records with the key 7FFFFFFF (hex) at no
cost in cycles. When ``ing_last`` arrives the bitonic unit forces the unused
inputs of the last group to the pad key before it sorts. Whole words from
ceil(N / 8) upward are never written. Pass 1 substitutes pad words for them at
its read side without reading the macros.

Bitonic unit
------------

The bitonic unit gathers four beats (eight keys) and sorts them in the
standard 6-level, 24-comparator network for eight inputs. Two compare levels
fit in one cycle only in LVT (about 660 ps, against about 870 ps in RVT and
882 ps available), so the network is three stages of two levels and LVT cells
are allowed in it. The key unit forms a key 2 cycles after its beat is
accepted, and the last run word is written 6 cycles after the closing beat
(key and bitonic unit tests). The unit writes each sorted group as run word g
of buffer A and pulses done in the cycle after the chunk's last word.

Merge unit
----------

The merge unit is the record merger of "High-Performance Hardware Merge Sorter"
(Mashimo, Van Chu and Kise, FCCM 2017), sections II and III: a pipelined head
selector (section III) feeding an insertion network of W - 1 stages with one
feedback record each (section II, the (E - 1)-stage network of subsection C). W
is the RTL parameter ``MERGE_WIDTH``, the number of records retired a cycle.
The block is built at W = 8, the width that comes nearest the planned size (see
Sizes), and W = 4 remains a legal build. Of the widths from 4 to 8 only these
two divide the 8-record run word, so the RTL stops elaboration at 5, 6 and 7.
The multiway merge tree of section IV is not used, because its rate depends on
the data. The dummy records and stalls of section II-E are not needed either,
because no FIFO runs dry and the buffer takes every word.

Passes
~~~~~~

Pass p merges runs of 8 x 2^(p - 1) records pairwise, so seven passes turn 128
runs of 8 into one run of 1,024. Odd passes read A and write B, even passes
read B and write A, and pass 7 leaves the sorted chunk in B. Every pass handles
1,024 records (1,024 / W groups) whatever N is, so its cycle count is fixed.
The merge unit test (``tests/unit/run_merge.sh``) measures these counts.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Merge unit
     - W = 8
     - W = 4
   * - Groups a pass
     - 128
     - 256
   * - Overhead a pass
     - 20
     - 12
   * - Pass
     - 148
     - 268
   * - Start to done (seven passes and the done pulse)
     - 1,037
     - 1,877

At W = 8 the overhead is the prefill of both FIFOs (10 cycles), the insertion
network (8) and the realign and write (2). At W = 4 the prefill takes 6 cycles
and the network 4.

Read scheduler
~~~~~~~~~~~~~~

The scheduler keeps one prefetch FIFO per side. Side A is fed from runs 0, 2, 4
and so on in order, and side B from runs 1, 3, 5, across run boundaries, so the
first groups of the next merge are fetched before the current merge ends. Each
cycle it requests one buffer read for the side that the selector consumed. A
FIFO holds the read latency plus two groups (five words at W = 8), so a side
that is taken every cycle never starves. Both FIFOs are emptied at the start of
each pass. The order of reads depends on the data, but the order of writes and
the cycle count of a pass do not. An assertion checks in every simulation that
the selector never finds an empty FIFO.

A pass reads each of the 128 words of its source buffer once, and pass 1 reads
only the ceil(N / 8) words of A that hold records. Each read enables the four
macros of the buffer together. A buffer is read only while it is the source of
the running pass or, for B, while the emitter reads it, so A is read only in
passes 1, 3, 5 and 7, and B only in passes 2, 4 and 6 and in the emit phase.

Head selector
~~~~~~~~~~~~~

The selector decides one cycle ahead from registered heads, as in section III,
so its loop is one compare and a 1-bit select. It compares 32 bits,
{finish, key}, where finish is set for a side whose run is used up. An
exhausted run is then larger than any record, the pad key included. On equal
heads side A is taken.

Insertion network
~~~~~~~~~~~~~~~~~

Each of the W - 1 stages compares its feedback record with the W records of
the group, inserts it with 3-input multiplexers, passes the W smallest on and
keeps the largest as its new feedback record. Each stage is a one-cycle loop.
Merges follow each other with no bubble. A group carries two flags:

- first, which makes every stage compare against the minimum in place of its
  feedback record, so the merge starts clean,
- last, which copies the record that each stage feeds back after that group
  into the drain path.

Each stage holds its feedback record in two registers, which load the same
value every cycle. The loop copy (``feedback_loop``) drives only a compare
against the last record of the group and the multiplexer that keeps the largest
record, which together close the one-cycle loop. The data copy (``feedback``)
drives the W compares that steer the insertion multiplexers, the multiplexers
themselves and the drain path. With one register at W = 8, the loop carried the
load of eight compares and eight multiplexers, and the worst stage missed the
clock by 34 ps in the synthesis estimate. With the loop copy the worst stage
has +82 ps (``runs/synth_w8.rst``). Synthesis runs with registers kept, so the
synthesized netlist holds both copies (217 flip-flops each).

Drain and realign
~~~~~~~~~~~~~~~~~

Stage s (1 to W - 1) drains through W - 1 - s delay registers behind its
feedback register, so the W - 1 drained records reach the realign stage in
the same cycle as the last group. The drain path holds 21 records (651
flip-flops) at W = 8 and 3 records (93 flip-flops) at W = 4. A single drain
register a stage is not enough, because in passes 1 and 2 a merge is two or
four groups long and the next merge's last group passes the early stages
before the current one leaves stage W - 1. The reference model reproduces
that fault when given one register a stage, and loses 12 of 1,024 keys at
W = 8 with random, sorted and reverse-sorted keys (model test
``test_single_drain_register_is_detected``). The merge unit test compares
every pass of the RTL with a software merge, and it fails on a copy of the RTL
with one drain register a stage.

The first group of a merge leaves the network with W - 1 minimum records ahead
of its smallest record, so the output stream is offset by W - 1 records. The
realign stage removes the offset with one group of delay, and the drained
records form the last word of the merge.

Emitter
-------

The emitter builds the binary radix tree of the sorted keys, as the interface
document defines it. Internal node i splits sorted leaves i and i + 1 at level
d(i), the highest bit in which their keys differ. The emitter keeps a stack of
nodes whose right child is not yet complete. Their levels fall strictly from
bottom to top, and a level is 0 to 30, so 31 entries always suffice. An entry
holds the split position, the level, the left child, the left box and the left
leaf count (85 bits).

The walk starts with leaf 0 as the current subtree. In each cycle the emitter
does one of two things:

- If the stack is not empty and its top level is below d(i), it pops the top
  node and emits it with the current subtree as its right child. The node
  becomes the current subtree, with the union of both boxes and the sum of
  both counts.
- Otherwise it pushes node i with the current subtree as its left child and
  loads leaf i + 1 as the current subtree.

After the last leaf the stack is popped empty. A node is emitted when it is
popped, so both children come out before their parent and the root comes out
last. A chunk of N primitives takes exactly N - 1 pushes and N - 1 pops, so the
walk lasts 2(N - 1) cycles whatever the keys. With the prefetch and the output
register the emitter takes 2N + 7 cycles from start to done for N of 2 or more,
and one cycle for N = 1 (emitter unit test, ``tests/unit/run_emitter.sh``).
The push-or-pop decision
drives every stack entry, so it is computed a cycle ahead from registered
levels. The emitter prefetches keys from buffer B and leaf boxes from the box
store, so that the walk never waits for a read.

For N of 2 or more the emitter reads each of the ceil(N / 8) key words of
buffer B once and each leaf box once, so box-store bank b is read once for
every primitive index below N that equals b modulo 4. For N = 1 it reads
neither memory. A chunk therefore makes the reads below in each macro, and none
is made while the block is idle.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Macro
     - Reads for a chunk of N primitives
     - Full chunk
   * - Buffer A, each bank
     - ceil(N / 8) + 384
     - 512
   * - Buffer B, each bank
     - 384 + ceil(N / 8), and 384 for N = 1
     - 512
   * - Box store, bank b
     - Indices below N that equal b modulo 4, and none for N = 1
     - 256

The deepest stack needs levels 30 down to 0 pending together. The reference
model builds such a chunk (21 primitives on a Morton spine and the rest
sharing one code, so the index levels complete the stack).

Control, clocks and crossings
-----------------------------

The control steps through idle, ingest, merge (passes 1 to 7 inside the merge
unit) and emit, and its phase is the STATUS phase. It counts the latency from
the closing beat and the chunks completed, and holds the sticky errors. It
enables the bitonic clock in ingest, the merge clock in merge and the emitter
clock in emit, and every gate while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 24 26 30

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Mode
   * - ``core_clk``
     - 909 ps
     - 27 ps, 8 ps
     - func
   * - ``fab_clk``
     - 2,000 ps, asynchronous
     - 27 ps, 8 ps
     - func
   * - both
     - 10 ns
     - 27 ps, 8 ps
     - shift

The two clocks are asynchronous. Three things cross between them, each
through its own structure:

- CONTROL.enable reaches the core through a two-flop synchronizer,
- the error clear is a four-phase request and acknowledge, each direction
  through a synchronizer, and its reset value means no request,
- status (phase, chunks, latency, errors) returns as a request and acknowledge
  snapshot, whose data is held stable while the request crosses.

The synchronized core reset also crosses to the fabric for
STATUS.core_in_reset. No multicycle or false path is planned inside either
clock.

Resets and modes
~~~~~~~~~~~~~~~~

Each domain has one ``bvhb_sync`` (two flops, no reset) whose D input is the
raw reset pin. Its output is the domain's synchronous reset, so both edges are
synchronized and nothing uses the raw pin. ASAP7 scan flip-flops have no reset
pin, so every register uses the synchronous reset. Every clock gate is enabled
while its domain is in reset, so that registers behind a closed gate still see
the reset, which is why a reset must last at least four cycles with its clock
running. ``ing_ready`` and ``node_valid`` are ANDed with the inverted
synchronized reset, so they fall on the same edge on which the logic enters
reset and never drive a changing level into a running neighbour. The AHB
slave's address-phase capture registers have no reset. A transfer captured
while the synchronized fabric reset is still asserted is held with wait
states until it ends, so the first access after a fabric reset is never lost.

There are two modes. In func ``scan_en`` is held at 0. In shift it is held at
1, both clocks run at 10 ns, and every clock gate is open through its test
enable.

Floorplan
---------

The die is 228.96 um by 115.56 um (1.98:1), long west to east, so that data
runs straight from the ingest pins on the west edge to the node pins on the
east edge. The fakeram pins all lie on one long edge on M4 (the west edge in
R0), so every macro faces the logic that uses it most.

Outline
~~~~~~~

Utilization is (cell area of the scan netlist + macro area) / core area, and
starts at 53%. The cell area is the one that the first placement at W = 8
measured, with scan flip-flops, taps and end caps (``runs/route_w8.rst``).
An estimate from the synthesized area and the scan swap alone left out about
200 um2 of taps and end caps and started at 53.8%.

==============================================  ============================
Item                                            Value
==============================================  ============================
fakeram_256x64                                  16.72 x 42.0 um, 702.2 um2
fakeram7_128x64                                 16.72 x 21.6 um, 361.2 um2
Macro area, 4 x 702.2 + 8 x 361.2               5,698 um2
Cell area after synthesis                       6,792 um2
Cell area placed, with scan, taps, end caps     7,931 um2
Core area, (7,931 + 5,698) / 0.53               25,715 um2
Core, 4,200 sites by 420 rows                   226.8 x 113.4 um
Die, with a ring of 4 rows                      228.96 x 115.56 um
Die area                                        26,458 um2
==============================================  ============================

The floorplan check measures 53.0% starting utilization (7,931 um2 of cells
and 5,698 um2 of macros in 25,719 um2 of core) and 54.0% after placement.
Outside the macros the cells then fill about 40% of the core. The die area must
lie between 24,500 and 28,000 um2 (``die_area_um2`` in the sign-off limits).

Columns
~~~~~~~

The macros are placed in four columns. The x values are the west edges of the
macros as ``flow/floorplan.tcl`` places them, on a 0.432 um grid, and each
column is 16.72 um wide.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - x (um)
     - Contents
   * - 0 to 35.9
     - Ingest pin field and registers, key unit, start of the box-store write
       pipeline, bitonic network and run writer (about 1,100 um2 with scan)
   * - 35.856
     - Buffer A, four 128x64 stacked, mirrored (MY) so the pins face east
   * - 52.6 to 132.2
     - Merge unit (about 3,700 um2 with scan), with the AHB slave and the
       control at its south edge
   * - 132.192
     - Buffer B, four 128x64 stacked, unmirrored (R0) so the pins face west
   * - 150.768
     - Box-store banks 0 and 1, two 256x64 stacked, mirrored (MY) so the pins
       face east
   * - 167.5 to 206.5
     - Emitter, with the key fetch from buffer B carried over the macros
   * - 206.496
     - Box-store banks 2 and 3, unmirrored (R0) so the pins face west
   * - 223.2 to 229.0
     - Node output registers and pin field

The key unit and the bitonic network have 35 um of width, and the emitter
39 um. The merge column is 79 um wide, because the merge unit holds half the
logic area at W = 8. The merge unit sits between the pin fields of both
buffers, and its stage registers are kept in one region so that neither 256-bit
field pulls them apart. Each single-cycle loop (selector, insertion stages,
emitter decision) stays within one placement region. Gaps between macros
narrower than a tap row are hard placement blockages, such as the 1.9 um gap
between buffer B and box-store banks 0 and 1.

Pin fields
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 10 46

   * - Interface
     - Edge
     - Layers
     - Pins
     - Budget
   * - Ingest
     - West
     - M4, M6
     - 196
     - 410 ps input and output delay
   * - Node output
     - East
     - M4, M6
     - 98
     - 360 ps output delay
   * - AHB-Lite
     - South
     - M5, M7
     - 86
     - 900 ps each way
   * - Clocks, resets
     - South
     - M5, M7
     - 4
     - ``core_clk`` at the middle of the edge
   * - Scan
     - South
     - M5, M7
     - 33
     - 4 ns each way in shift

Budgets count from the mean clock arrival at the port registers. Every input
is driven by BUFx2_ASAP7_75t_R and every output loaded with 10 fF in the
constraints. With 410 ps of the 909 ps cycle outside, about 470 ps remain
inside after uncertainty, so the ingest registers sit in the first column.

Routing layer plan
~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. The macros block M1 to M4,
and M5 and M7 run north to south, so an east-west signal crosses a macro column
only on M6, or on M2 and M4 around the ends of the stacks. The table derives
the M6 capacity over a buffer stack.

====================================================  =============
Item                                                  Value
====================================================  =============
Stack height, four macros and three gaps              87.7 um
M6 pitch                                              0.064 um
M6 tracks over the stack                              1,370
Tracks left beside stock M6 straps (5.4 um pitch)     about 1,180
Nets across buffer A (run word 256, box write 109)    about 370
Nets across buffer B (key read 256, box write 109)    about 370
Share of free tracks                                  about 31%
====================================================  =============

So the M6 straps over the macros stay at the stock pitch. In the first
placement at W = 8 (``runs/synth_w8.rst``), 513 nets cross buffer A, 403 of
them on M6 (29% of its tracks), and fewer than 200 cross each other column. The
box-store write bus carries two pipeline stages, which cost nothing on the
latency path.

Power grid
----------

The grid has M1 and M2 rails, M5 straps (dense over the macros, whose supply
pins are on M4), M6 straps at the stock pitch, M7 straps, and wide M8 and M9
straps, so every pair of adjacent strap layers crosses. The block is fed by
the cluster's micro-bumps on M9, and each bump is modelled as feed points over
its pad. The bump pattern is an assumption on the cluster, stated in the
integration notes: VDD and VSS alternate every 20 um along rows 35 um apart,
and adjacent rows are offset by 20 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Bump rows on 115.56 um
     - 3
   * - Bumps a row on 228.96 um at 20 um
     - 11 (6 of one rail and 5 of the other, in turn by row)
   * - Bumps a rail
     - 17 VDD, 16 VSS
   * - Macro power for IR (4 mW a 128x64, 6 mW a 256x64)
     - 56 mW, added to each macro's own Liberty power (about 3 mW)
   * - Block power (estimate)
     - 80 to 110 mW
   * - Current a rail at 0.7 V (typical corner)
     - up to 157 mA, about 9.8 mA a bump on VSS
   * - Drop allowed a rail (3%)
     - 21 mV
   * - Effective grid resistance allowed
     - about 0.13 ohm a rail

Busy buffer columns reach about 19 W/mm2 locally against 4 to 5 W/mm2 on
average, so the macro clocks are gated whenever a macro is idle. The 3% is the
block's share, counted from the bump pads. The drop above the bumps belongs to
the cluster, and the two add.

Scan
----

Full scan uses the ASAP7 scan flip-flops. There are 16 chains, 15 on
``core_clk`` and one on ``fab_clk`` (chain 15), never mixing domains. They are
stitched by location after global placement and balanced within each domain.
No chain ends on a synchronizer's first stage. The scan ports are unread and
tied low in the RTL.

The placed netlist at W = 8 has 12,898 scan flip-flops in the 16 chains, whose
lengths are given in the interface document. The longest chain holds 857, so a
load takes 8.6 us at 100 MHz. The scan shift simulation (``make scan-sim``)
shifts a walking one through every chain of the placed netlist and traces each
chain's length. At W = 8 it traced all 16 chains (856 or 857 flip-flops on
``core_clk``, 56 on ``fab_clk``) with no wrong bit, and refused a copy with two
links swapped (``make ci`` at commit 2a20ab2).

Sizes
-----

``MERGE_WIDTH`` moves the size most, and only the merge unit grows with it.
The table gives the synthesis at W = 8 (``runs/synth_w8.rst``, ``make synth``)
next to the first synthesis at W = 4 (``runs/synth_first.rst``, RTL at
bc8a402).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells W = 8
     - Area W = 8 (um2)
     - Cells W = 4
   * - Merge
     - 20,345
     - 3,362.5
     - 9,374
   * - Emitter
     - 11,898
     - 1,941.1
     - 12,258
   * - Bitonic
     - 6,539
     - 836.2
     - 6,494
   * - Key buffers (two)
     - 3,074
     - 3,214.6
     - 3,071
   * - Box store
     - 933
     - 2,889.5
     - 932
   * - Key, control, registers, top
     - 1,671
     - 246.4
     - 1,684
   * - Total
     - 44,460
     - 12,490.4
     - 33,813

At W = 8 the key unit has 697 cells, the control 312, the registers 84 and the
top level 578. Areas include the macros, which hold 5,698 um2, so the logic
takes 6,792 um2. Of the 44,460 cells, 12,898 are registers.

The block is sized at about 50,000 instances. The width was first chosen on the
assumption of 1.5 to 1.67 placed cells for each synthesized one, which put
W = 4 near that size. The routed design at W = 4 had 38,119 cells without taps
and fill for 33,367 synthesized, only 1.14 placed cells for each synthesized
one (``runs/signoff_first.rst`` and its figure ``synth_cells``). At that ratio
W = 4 gives about 38,000 placed cells and W = 8 about 51,000, so W = 8 comes
nearest the planned size. The requirements also ask for eight records a cycle,
and the locked bounds of 3,200 cycles of latency and 3,700 of chunk period are
those of W = 8. The block is therefore built at W = 8, and the build at W = 4
that was frozen at 226c5c4 is withdrawn.

Latency and throughput
----------------------

Latency counts from the edge that accepts the closing beat to the edge of
``node_last``. Every pass handles all 1,024 records and the emitter walk takes
2(N - 1) cycles, so the latency depends on N alone and is the same for every
full chunk. The table sums the unit figures at W = 8 and compares them with
the workload run of the testbench (``+test=workload``, sign-off bench run at
5108904).

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Step (full chunk)
     - Cycles
     - Source
   * - Closing beat to key
     - 2
     - Key unit test
   * - Key to last run word (three bitonic stages, run write)
     - 4
     - Bitonic unit test
   * - Bitonic done, merge start, emitter start
     - 3
     - Workload run less the unit figures
   * - Merge unit, start to done
     - 1,037
     - Merge unit test
   * - Emitter, start to done (2N + 7)
     - 2,055
     - Emitter unit test
   * - Latency
     - 3,101
     - Workload run
   * - Bound
     - 3,200
     -
   * - Margin
     - 99
     -
   * - Ingest, first beat to closing beat (512 beats)
     - 511
     -
   * - Restart, ``node_last`` to the next first beat
     - 1
     - Workload run less the above
   * - Chunk period
     - 3,613
     - Workload run
   * - Bound
     - 3,700
     -
   * - Margin
     - 87
     -

The workload run measures the same latency for every full chunk (spread 0).
For a partial chunk of N primitives (N of 2 or more) the latency is
1,055 + 2(N - 1) cycles, and the testbench checks that relation for every
chunk that ends with ``node_last``.

The bounds of 3,200 cycles of latency and 3,700 of chunk period are the
sign-off limits (``signoff/bvhb.limits.toml``). A build at W = 4 takes 128
more groups in each pass, so its bounds would be 7 x 128 cycles higher, 4,096
and 4,596.

A flush group after each of the 127 merges would cost 127 cycles and is not
allowed. At W = 8 the block builds one full chunk every 3,613 cycles, about 312
million primitives a second at 1.1 GHz. The workload run prints its figures as
``FIGURE latency_cycles`` and ``FIGURE chunk_cycles``, and the per-unit
constants of the reference model are set to the figures above.

Kit update and ECO
------------------

The frozen design uses the kit as installed, with SLVT at most 35% of cells and
SLVT flip-flops allowed. Its synthesis and repair keep the platform's dont-use
patterns for fractional drives (``*xp*``, ``*x1p*``) and use no adder map that
instantiates a fractional cell (the half adder exists only as HAxp5). 35
functions exist only in fractional drives, so a netlist that holds them could
not be brought to the update by resizing. Clock cells are chosen at
whole-number drives.

The update lands after freeze and changes two things:

- it bans the SLVT flip-flops, latches and clock gates, and every logic or
  clock cell whose drive is not a whole number (xp33, xp5, xp67, x1p5, x2p67,
  x5p33 and the like) in every Vt (fill and decap cells have no drive and stay),
- it raises capacitance per unit length by 10% on M1 to M5.

The updated technology LEF, the router's RC settings and the extraction rules
are generated by script from the installed platform into the build folder.
The ECO sign-off configuration names the generated rules and LEF, so the ECO is
timed at the new capacitance. The ECO is a script on the frozen database:

1. count the banned cells in the frozen netlist (only SLVT sequential cells are
   expected),
2. swap the SLVT sequential cells to LVT cells of the same footprint in place,
3. replace any other banned cell,
4. repair timing at the new capacitance,
5. route incrementally.

At least 90% of frozen instances must stay where they were. The flop swap
alone costs about 15 ps on each single-cycle loop, so the frozen design is
closed with positive margin there. The frozen RTL and scripts stay as they
are, and any RTL or test change for the ECO is a patch in ``eco/`` applied to a
copy. The hand-off holds the frozen database, the ECO database with its GDS
and netlist, the pin order, an abstract for the cluster top, and a one-page
list of what the ECO changed.

Speed grade bvhb_1200
---------------------

The cluster's faster bin runs the builder at 1.2 GHz (833 ps at SS). The grade
has the function, ports, pin order and outline of the frozen block and is
built from the same RTL with every parameter at its default, so its latency
(3,101 cycles) and chunk period (3,613 cycles) are the frozen block's. It is
built on the updated kit from synthesis on: SLVT logic cells may be used, and
no SLVT register, latch or clock gate and no fractional drive. The port
budgets keep their values in picoseconds.

Two changes to the clock plan serve the shorter period:

- Each macro clock gate, moved onto an early tap of the core tree as in the
  frozen block, is driven by a buffer beside that tap. The tap then carries
  a short stub in place of the gate's wire, and the registers below it are
  not delayed, which keeps the core_clk skew near 20 ps.
- The fabric tree is delayed at its pin to the core tree's insertion at FF.
  In shift mode both clocks share the tester's edge, and every scan port is
  held against both, so an early fabric tree puts long hold chains on the
  scan inputs, whose functional budget is 410 ps. The paths between the
  clocks are bounded crossings without hold checks, and the AHB budgets
  count from the fabric mean, so nothing else depends on the fabric
  insertion.

The port budgets are read after both changes, so each budget's reference
register lies near the mean of the final tree.

Compact derivative bvhb_compact
-------------------------------

The accelerator carries eight builders, one in each ray-tracing cluster, so
the area of one counts eight times. The derivative keeps the block's function
in a die 15% smaller. It has the RTL with every parameter at its
default, the ports, the order of pins along each edge, the clocks
(``core_clk`` at 909 ps at SS), the port budgets, the latency and chunk bounds
(3,101 and 3,613 cycles), the IR limit and the macro power of the frozen block.
It is built from RTL on the updated kit, so no banned cell is used from
synthesis on. Synthesis with the frozen block's settings already uses none,
and gives the frozen block's netlist. SLVT logic cells may be used in repair,
within 35% of cells.

Outline
~~~~~~~

The macros keep their size, so the cut falls on the logic columns and on the
channels at the ends of the stacks. The die is held to at most 22,500 um2,
204 to 216 um wide and 100 to 110 um high.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.0
     - bvhb_compact
   * - Die
     - 228.96 x 115.56 um
     - 212.112 x 105.84 um
   * - Die area
     - 26,458 um2
     - 22,450 um2
   * - Core, sites by rows
     - 4,200 by 420
     - 3,888 by 384
   * - Core
     - 226.8 x 113.4 um, 25,715 um2
     - 209.952 x 103.68 um, 21,768 um2
   * - Starting utilization, (7,931 + 5,698) / core
     - 53.0%
     - 62.6%
   * - Free area for cells, core minus macros
     - 20,017 um2
     - 16,070 um2
   * - Cell density in the free area at the start
     - 40%
     - 49%
   * - The same, less blocked gaps and the gaps inside stacks
     - 19,768 um2, 40.1%
     - 15,821 um2, 50.1%
   * - Height beside a buffer stack (87.7 um)
     - 25.7 um
     - 16.0 um
   * - Height beside a box-store stack (84.4 um)
     - 29.0 um
     - 19.3 um

The derivative's starting utilization is its own, 62.6%, and its floorplan
check holds that figure. The frozen block and the grade keep 53%.

Columns
~~~~~~~

The columns keep the frozen block's order, orientations and stacking, and
``flow/floorplan_compact.tcl`` sizes them from each unit's cell area with scan
flip-flops, read from the design at the floorplan stage. Cells outside the
named units (the top level's glue) are counted with the merge column.

- The box-store banks 2 and 3 are placed first, clear of the 4.6 um node output
  field at the east edge. Banks 0 and 1 follow at least 39 um further west, so
  the emitter column keeps its width, and buffer B stands back to back with
  them, 1.8 um apart behind a hard blockage. Each of these columns is snapped
  west onto the 0.432 um grid.
- The west column is sized for 45% of its area, and buffer A is placed at the
  grid point nearest that width (22.464 um, 44.7%). The key unit and the
  bitonic network are kept in it by an inclusive region (other cells may join
  them).
- The merge column takes the remaining width.

The end channels of the stacks count as area of a column: buffer A's half to
the west column and half to the merge column, buffer B's to the merge column,
and both box-store stacks' to the emitter column, as is the node output field.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Column
     - x (um)
     - Cells (um2)
     - Free (um2)
     - Starting density
   * - West: ingest, key, bitonic
     - 1.1 to 22.5
     - 1,050
     - 2,351
     - 44.7%
   * - Buffer A (MY)
     - 22.464
     - 
     - 
     - 
   * - Merge, AHB, control
     - 39.2 to 115.3
     - 4,490
     - 8,297
     - 54.1%
   * - Buffer B (R0)
     - 115.344
     - 
     - 
     - 
   * - Box store 0 and 1 (MY)
     - 133.920
     - 
     - 
     - 
   * - Emitter, node field
     - 150.6 to 189.6
     - 2,391
     - 5,172
     - 46.2%
   * - Box store 2 and 3 (R0)
     - 189.648
     - 
     - 
     - 

The floorplan script refuses a column that starts above 60%, an emitter column
narrower than 39 um, and a macro column that more nets cross than M6 has
usable tracks over it. Its report of each run is in
``runs/compact_floorplan.rst``.

A first floorplan gave the west and merge columns one density (52%) and the
emitter column its 39 um (46%). The west column was then 18.4 um wide, and the placer put 2,066 of the bitonic network's 6,501
cells east of buffer A, so that its run words crossed the macros between the
two compare levels of one cycle: the bitonic class missed setup by 53 ps at
placement, against +38 ps in the frozen block. The west column is therefore
sized on its own density, and the region keeps the network together.

Routing across the columns
~~~~~~~~~~~~~~~~~~~~~~~~~~

East-west nets cross a macro column on M6 over the stack, or on M2 and M4 in
its end channels. The script counts, before placement, the nets whose
terminals lie on both sides of each stack (a cell at its column's middle, a
macro pin at its stack's pin edge, a port at its pin), against the M6 tracks
over the stack less the power straps (two 0.288 um straps every 5.4 um) and
the router's 15% reserve on M6.

=====================  ==========  ==========  ============  ===================
Stack                  Height      Nets        M6 usable     End channels
=====================  ==========  ==========  ============  ===================
Buffer A               87.7 um     389         1,026 (38%)   7.6 and 8.4 um
Buffer B               87.7 um     393         1,026 (38%)   7.6 and 8.4 um
Box store 0 and 1      84.4 um     392         988 (40%)     9.7 and 9.5 um
Box store 2 and 3      84.4 um     98          988 (10%)     9.7 and 9.5 um
=====================  ==========  ==========  ============  ===================

Each channel pair holds 444 M2 and 333 M4 tracks at a buffer stack (534 and
401 at a box-store stack). The placed design's global route confirms the
count on the route guides (``runs/compact_place.rst``).

Pins
~~~~

Every pin keeps its edge, layer and place in the order of release 1.0.
``flow/pins.tcl`` lays out each field on the released 228.96 x 115.56 um die
and scales its ends with the edge, so the positions scale by 0.9264 along the
south edge and 0.9159 along the west and east edges, and ``core_clk`` stays at
the middle of the south edge. The 196 ingest pins use 98 of 2,205 M4 and 98 of
1,653 M6 tracks along the west edge, the 98 node pins half as many on the east
edge, and the 123 south pins 62 of 4,419 M5 and 61 of 3,314 M7 tracks.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches, and its straps run over the
whole core at their pitch, so the pattern fits the new outline without change.
The bump pattern of the frozen block (VDD and VSS alternating every 20 um in
rows 35 um apart, adjacent rows offset by one bump) gives 3 rows of 10 bumps
on the 212.112 x 105.84 um die, 15 VDD and 15 VSS. The rails then have as many
bumps but not as many feed points, because the 16 um pads cover one or two
M9 straps of their rail: 96 points on VDD and 84 on VSS. Both rails are judged
by sign-off's drop check with the same macro power (4 mW a 128x64, 6 mW a
256x64). The fewer feed points did not make VSS the worse rail. VDD drops
1.35% at the south end of buffer B and VSS 1.20% over buffer A
(``runs/signoff_compact.rst``).

Clock
~~~~~

The tree is the grade's. ``core_clk`` enters at the middle of the south edge,
and the tree builder balances it from there. Each macro clock gate is moved
onto a tap of the core tree and driven by a BUFx8 beside that tap, and the
fabric tree is delayed at its pin to the core tree's insertion at FF.

Each macro input needs 50 ps of hold at every corner, so the SRAMs are clocked
ahead of the registers that feed them. The tree repair aims each macro clock
gate's tap 55 ps ahead of the register mean at FF, where the tree is shortest.
The taps do not fall exactly there, and the routed derivative clocks the SRAMs
32 to 41 ps ahead at FF and 51 to 68 ps ahead at SS (``runs/compact_route.rst``),
so hold repair pads what the lead leaves. The lead costs the register-to-SRAM
setup paths, which had over 330 ps of slack at placement, and the SRAM read
paths (over 380 ps) gain it. The clock gates themselves move earlier by the
lead plus their own delay and the buffer's, about 120 ps at SS, which their
enable paths pay. Those had over 590 ps of slack at placement.

Revision B
----------

Revision B widens the chunk count to 32 bits and adds a revision number in
STATUS[31:24]. The 16-bit count of the released levels wraps within a
quarter of a second, so software that polls it once a second loses counts.
The 32-bit count lasts more than an hour even with the shortest chunks. The
interface document gives the registers, the wrap times and what each reset
does to them. Revision B is built on the routed kit-update database, the
block's tape-out candidate, by a functional ECO, so that its floorplan,
closure and clock tree are kept. The grade and the compact derivative stay at
the released register map.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Item
     - Released levels
     - Revision B
   * - ``chunks_done`` in ``bvhb_control``
     - 16 bits
     - 32 bits
   * - Status snapshot (``u_status_handshake``, core to fabric)
     - 38 bits: phase, count [15:0], latency, errors
     - 54 bits, the released fields in bits 37:0 and count [31:16] in bits
       53:38
   * - CHUNKS at 0x00C
     - [15:0]
     - [31:0]
   * - STATUS[31:24] at 0x008
     - 0
     - 1, from eight tie cells in ``bvhb_revision``
   * - New flip-flops
     -
     - 16 count and 16 hold bits on ``core_clk``, 16 snapshot bits on
       ``fab_clk`` (48)
   * - Registers in all
     - 12,898
     - 12,946
   * - Scan chains on ``core_clk``
     - 13 of 856 and 2 of 857
     - 11 of 858 and 4 of 859
   * - Scan chain on ``fab_clk``
     - 56
     - 72
   * - Bits of ``ahb_hrdata`` that are always 0
     - 19, 21, 23, 24, 26 to 29 and 31
     - None
   * - Spare cells
     - None
     - Placed by the ECO (see the revision B ECO document)

Ports, pins, pin order, outline, clocks and every other register are those of
the released levels.

Count and snapshot
~~~~~~~~~~~~~~~~~~

The control counts completed chunks in 32 bits. The upper half of the count is
appended above the released fields of the snapshot, so the released bits keep
their places and the registers read them from the same bits. The snapshot
still crosses as one request and acknowledge transfer. The hold register takes
all 54 bits on one ``core_clk`` edge while the core sees no request, and the
fabric copies them on one ``fab_clk`` edge while the hold register is frozen,
so a read never joins the halves of two counts. The reset scheme is unchanged.
A core reset clears the whole count and freezes the hold register, so the
fabric keeps the last snapshot until the core leaves reset. A fabric reset
clears the fabric's copy, which reads 0 until the next snapshot arrives.

In the released levels bits 19, 21, 23, 24, 26 to 29 and 31 of ``ahb_hrdata``
are 0 in every register, and synthesis ties them off. In revision B
CHUNKS[31:16] reaches each of them, so no bit of ``ahb_hrdata`` is constant.

Revision number
~~~~~~~~~~~~~~~

``bvhb_revision`` places one tie cell for each bit of STATUS[31:24],
``TIEHIx1_ASAP7_75t_R`` for a 1 and ``TIELOx1_ASAP7_75t_R`` for a 0, from the
number ``REVISION`` in ``bvhb_pkg``. Revision 1 takes one high and seven low
tie cells. Synthesis would otherwise fold the constant into the read
multiplexer and leave nothing to rewire, so synthesis and layout keep these
cells and their nets. A later revision can then be numbered by a metal-only
change that connects a bit to a tie cell of the other value, one of the eight
or a spare tie cell. The released levels have no such cells, and their
STATUS[31:24] is the multiplexer's default of 0.

Scan
~~~~

The 32 new ``core_clk`` flip-flops are placed beside their cones at the
control, at the south edge of the merge column, inside one or two location
stripes. Stitched into the nearest chain they would grow one chain from 856
to 888 flip-flops. The ECO therefore moves the stripe boundaries a few
flip-flops, so that the 15 core chains hold 858 or 859 (12,874 in all), within
one flip-flop of each other as before. The fabric chain takes the 16 new
``fab_clk`` flip-flops and grows to 72. A load then takes 8.6 us at 100 MHz,
as in the released levels.

ECO and verification
~~~~~~~~~~~~~~~~~~~~

The RTL change is ``eco/revb_rtl.patch``, which make applies to a copy of
``rtl/``, and the testbench change is ``eco/revb_tb.patch`` on a copy of
``tb/``. The testbench patch changes only what the register change changes,
the expected STATUS[31:24] and CHUNKS modulo 2^32. ``rtl/`` and ``tb/`` stay
as released, because the released levels are signed off against them.

The ECO synthesizes the patched copy with the block's synthesis settings,
copies the cones of the changed registers and outputs into the routed
kit-update database, removes the gates that no longer drive anything, and
places the new cells beside their cones with every unchanged cell held in
place. It restitches the scan chains, places the spare cells, routes
incrementally and repairs the last violations in the same stage. The outline,
ports, pin shapes and order, and the clock tree apart from its new leaves
stay as they are, and at least 99% of the kit-update database's instances
must keep their place. Revision B is signed off against the block's limits
(``signoff/bvhb_revb.toml``), with a frozen table whose start is the
kit-update database. The revision B ECO document (``doc/eco_revb.rst``) lists
what the ECO changed, the spare cells included.

No testbench run reaches 65,536 chunks. Bit 16 needs about 69 million cycles
even with N = 1. The unit test ``tests/unit/revb_status_tb.sv`` (run by
``tests/unit/run_revb.sh``) therefore drives the control, the handshake and
the registers with chunks a few cycles long. It reads CHUNKS across the carry
into bit 16, across the wrap from a count loaded near the top, and back to
back while the count crosses bit 16, and checks STATUS[31:24] and each reset
alone. The script also runs it on a copy whose upper half never counts and on
a copy numbered 0, and requires both to fail.

Revision C
----------

Revision C lets software restart the chunk count without a core reset,
because the driver counts chunks per frame. The clear that zeroes ERRORS also
zeroes CHUNKS, LATENCY keeps its value, and STATUS[31:24] reads 2. The
interface document gives the registers and the outcome wherever a clear meets
a completion or a reset. Revision B is the tape-out candidate, so revision C
is made on its routed database in metal only.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Item
     - Revision B
     - Revision C
   * - The clear (``clear_now`` in ``bvhb_control``)
     - Clears ``errors``
     - Clears ``errors`` and ``chunks_done``
   * - ``chunks_done`` after the clear edge
     -
     - 0, or 1 when a chunk completes on that edge
   * - STATUS[31:24]
     - 1 (bit 0 on a high tie cell)
     - 2 (bit 1 on a high tie cell)
   * - Instances, flip-flops, scan chains, clock tree
     - 50,975 cells and 700 spare cells
     - The same instances, with the used spare cells counted apart

A request bit of its own would have needed a ``fab_clk`` flip-flop and a second
synchronizer pair, and revision B's spare flip-flops all hang on ``core_clk``.
Revision C therefore reuses the clear handshake that exists, which needs only
gates.

Count
~~~~~

The clear is ``clear_now = clear_request & ~clear_acknowledge`` and is applied
on the edge at which the acknowledge rises. With
``chunk_done = (state == STATE_EMIT) & emit_done``, the count takes on each
``core_clk`` edge the first of these that applies:

- 0 in reset,
- ``{31'd0, chunk_done}`` on a clear,
- ``chunks_done + 1`` on ``chunk_done``,

and otherwise keeps its value. The reset dominates the clear, and
``last_latency`` loads on ``chunk_done`` as in revision B.

Metal-only change
~~~~~~~~~~~~~~~~~

Every instance of revision B, filler included, keeps its master, place and
orientation, and no cell is added or removed. The change uses only revision
B's spare cells, its revision tie cells, and new wires and vias. The revision
number moves by rewiring two bits of ``bvhb_revision``: bit 0 from its high tie
cell to a low one, and bit 1 from its low tie cell to a high one.

The change is planned gate by gate on revision B's netlist, from a trace of
each counter bit's whole cone, not from its last gate. In that netlist the
reset enters the counter's own logic on 22 pins of five nets, in both
polarities, and bits 3, 10, 11, 13 and 16 to 31 see it only through an inner
term or another net. One of those nets also enables the LATENCY loads. The
clear therefore enters in both polarities (a NOR2 of the reset and the clear,
read at the reset synchronizer's output ahead of the reset buffer tree, and
its inverse), the counter gets an enable net of its own apart from LATENCY's,
and bit 0 takes the completion on the clear edge. ``make revc-plan``
(``scripts/revc_plan.py``) evaluates the planned gate list from the cells'
functions on random and carry-heavy counts against the count above, with
LATENCY unchanged, and stops on a mismatch before any wire is drawn. The list
takes seven gates from the nearest spare group, under the counter, and one
inverter from the group to its west. The gate list names the groups that it
uses.

``make revc`` runs the ECO (``flow/revc.tcl``) on revision B's database. It
finds every net and pin by register and instance name, picks the nearest
spare groups by query, lifts the used spare inputs off their tie net, and
routes only the changed nets. No repair may add or resize a cell, so a timing
miss is fixed by the choice of spares, by a spare buffer, or by the layers of
the new wires. The new wires stay on M5 and below. The metal and via layers
whose shapes change are the masks that revision C remakes: M1 to M6 and V1 to
V5, while V6, M7 and the power layers above stay as they were. The
`Revision C ECO <eco_revc.rst>`_ page gives the spare cells used, the nets
rerouted and those layers.

Verification
~~~~~~~~~~~~

The RTL change is ``eco/revc_rtl.patch`` and the testbench change
``eco/revc_tb.patch``, each applied after revision B's patch to a copy, so
``rtl/``, ``tb/`` and revision B's patches stay as released. The testbench
patch expects STATUS[31:24] = 2 and clears its model's count at the clear.
It accepts either count only for a completion between the write and
clear_pending reading 0, where the order is free. The unit test
``tests/unit/run_revc.sh`` pins each edge exactly, and clears from counts
with bits 3, 13 and 31 set and with a completion on the clear edge.

Revision C's sign-off configuration (``signoff/bvhb_revc.toml``) holds it to
the block's limits. Its frozen table starts from revision B's DEF and keeps
the base layers, the ports, pins, pin order, outline and clock tree. The
equivalence check proves the layout against the netlist synthesized from
revision C's RTL (``make synth VARIANT=revc``).

Revision D
----------

Revision D is revision C with its clocks gated for power. The accelerator
carries eight copies of the block, so the power of one counts eight times, and
the next tape-out is a full-mask one. Revision D is therefore built anew from
synthesis on the updated kit, not changed on a routed database. Its logic must
take at most 13.0 mW on the workload at TT, 20% below revision C's 16.34 mW,
where the logic power is sign-off's total less the macros
(``power_mw - macro_power_mw``). A full chunk must still take exactly 3,101
cycles from the closing beat to ``node_last``, so the node writer's schedule
is unchanged. STATUS[31:24] reads 3, and everything else that you see at the
ports and registers is revision C's, cycle for cycle (interface document,
revision D).

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Item
     - Revision C
     - Revision D
   * - Function, registers and port timing
     - Revision C's
     - The same, with STATUS[31:24] reading 3
   * - Latency of a full chunk
     - 3,101 cycles
     - Exactly 3,101 cycles
   * - Logic power, workload at TT
     - 16.34 mW (signoff_release_14)
     - At most 13.0 mW
   * - Clock gates
     - 9 (three by phase, six on the macros)
     - 68 (the nine, and 59 on register banks through ``bvhb_clock_gate``)
   * - Floorplan, pins, macro places, power grid and bumps
     - The frozen block's
     - The frozen block's
   * - Cells
     - Revision B's layout with its ECO cells
     - Synthesized on the updated kit, LVT and RVT
   * - Spare cells
     - 50 groups of 14, flip-flops on ``core_clk`` only
     - The same capacity, and a group of four ``fab_clk`` spare flip-flops
       beside the AHB slave

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The plan starts from revision C's release sign-off run, signoff_release_14,
whose power comes from the testbench's ``+test=workload`` at TT.
``scripts/power_report.py`` sums that run's instance table
(``power/instances.tsv``) by kind of cell and by unit, and finds the
clock-tree cells as the drivers of clock nets in the routed DEF. Sign-off
gives 82.298 mW in all and 65.959 mW for the macros (their Liberty power of
9.959 mW and the fixed 56.000 mW of the IR model), so the logic takes
16.339 mW and 3.339 mW must be cut. The report's kinds add up to sign-off's
own clock, sequential and combinational figures. Like every power figure of
sign-off, these rest on typical-only SRAM views and are estimates.

================================  ======  ======  ==============
Kind, signoff_release_14           Cells      mW  Share of logic
================================  ======  ======  ==============
Flip-flops                        12,946   9.184           56.2%
Clock-tree buffers and inverters     463   3.810           23.3%
Other logic                       37,557   3.273           20.0%
Spare cells                          700   0.059            0.4%
Clock gates                            9   0.012            0.1%
Logic, all but the macros                 16.339            100%
================================  ======  ======  ==============

=================================================  ========  ==========  ==========
Unit, signoff_release_14, mW                       Logic     Flip-flops  Clock tree
=================================================  ========  ==========  ==========
``u_emitter.u_stack``                              3.738     2.412       0.608
``u_merge.g_stage`` (seven insertion stages)       2.590     1.686       0.142
Clock-tree cells whose loads lie in several units  1.549                 1.539
``u_emitter.u_fetch``                              1.111     0.827       0.150
``u_buffer_a`` and ``u_buffer_b``, no macros       1.880     1.358       0.273
``u_merge.u_queue_a`` and ``u_merge.u_queue_b``    1.678     1.141
``u_merge``, own logic and shared leaf buffers     0.747     0.007       0.590
``u_box_store``, no macros                         0.705     0.383       0.147
``u_key``                                          0.702     0.428       0.064
All other units                                    1.639
=================================================  ========  ==========  ==========

A flip-flop in a unit whose phase clock runs is clocked on every edge,
whether it loads or not. Synthesis gives 6,609 of the 12,946 flip-flops a
load enable, which selects the value that they take but does not stop their
clock. The stack's 2,635 entry flip-flops take 2.18 mW, because they shift on
every push and pop, and the emit clock runs for 56.5% of the workload run,
whatever the depth of the stack.

Levers
~~~~~~

The banks to gate are chosen from the netlist's list of enabled flip-flops and
the duty of each enable on the workload, not from unit names. The duty comes
from an RTL run of revision C with the testbench's ``+test=workload`` under a
monitor (``tests/revd_duty/run.sh``), which counts on every edge whether the
bank's present clock runs and whether its enable is high. That run saw
14,579 ``core_clk`` edges, with a latency of 3,101 cycles and a chunk period
of 3,613. ``scripts/enable_duty.py`` takes a bank's saving as its flip-flop
power and its share of the leaf clock buffers that drive it, times the share
of its clocked edges at which the enable is low. The leaf buffers count
because the tree is built through the gates, so a buffer under a closed gate
stops with it.

==============================================  =====  ==========  ============  =======  =========
Banks, with the saving of each                  Gates  Flip-flops  Flip-flop mW  Leaf mW  Saving mW
==============================================  =====  ==========  ============  =======  =========
Stack groups 1 to 7                                 7       2,295          1.52     0.56       2.08
Key buffers, request data and read data             4         992          1.14     0.48       1.62
Fetch word slots, queue entries, pair register     19       1,041          0.70     0.28       0.98
Merge queue entries                                10       2,490          0.59     0.18       0.77
Box store write stage, bank data, read data         3         251          0.29     0.11       0.40
Status snapshot hold register and fabric copy       2         108          0.06     0.04       0.10
Other banks (group 0, node, bitonic, key)          10       1,491          0.28     0.10       0.38
All of the above                                   55       8,668          4.58     1.75       6.33
==============================================  =====  ==========  ============  =======  =========

The other banks are stack group 0, the stack's node register, the four
bitonic gather beats and three bitonic stages, and the key register. The leaf
buffers under closed gates give 1.75 mW of the estimate, which is why the
tree is built through the gates. Four more gates have no estimate from the
duty run. The control's chunk count and last latency load under an enable
that the run did not measure. The key unit's beat register and the
realign's drained records had no enable in revision C and loaded on every
edge. Each now loads only where its value can be read in the next cycle (a
beat while the chunk is open or being accepted, the drained records with the
last group of a merge), because the value that it holds at other times is
never used. The beat register's enable
leaves out ``ing_valid``, which arrives late in the cycle.

The 6.33 mW exceeds the 3.34 mW to be cut, and the flip-flops alone give
4.58 mW. The 59 gates cost about 0.08 mW (1.4 uW each, the mean of revision
C's nine). The estimate leaves out the enable logic and the wiring of the
gated nets, and it assumes that a leaf buffer keeps its power for each sink
when the tree is rebuilt. Group 0 is open on 99.6% of emit edges and saves
almost nothing, and group 1 saves 0.09 mW, since the live depth reaches 4 on
79.5% of emit edges. The live depth averages 4.92 while the walk runs and
peaks at 12. Groups of two would save 2.18 mW with 16 gates and groups of
eight 1.98 mW with 4, so groups of four give nearly all of the saving with
8 gates.

Three things are not levers. The logic's leakage is 0.012 mW in
signoff_release_14, so a change of the Vt mix saves nothing, and revision D
keeps LVT and RVT cells. The macros are already gated by their chip enable,
and a chunk makes only the reads that the emitter section lists. The period
is fixed by the cluster's clock, and the latency in cycles is fixed by the
node writer.

Stack groups
~~~~~~~~~~~~

The 31 entries form eight groups, each behind a gate of its own. Group g
holds entries 4g to 4g + 3, and group 7 holds entries 28 to 30. Group 0 is
enabled in reset and while the walk runs. Group g (1 to 7) is enabled in
reset and while ``stack_level[4g-1]`` is not 31. Live entries lie above every
empty one, and an empty entry has level 31. When entry 4g - 1 is empty, the
whole group is empty, and a push or a pop would only move empty levels
through it, so holding the group gives the levels that shifting would have
given. The other fields of an empty entry are never read. Entry 4g - 1 is
live exactly when the live depth reaches 4g, so the group is open on every
edge that can change it.

The enable is read from the levels themselves and never from a depth
counter. The stack keeps no depth, and the first push of a chunk writes a
placeholder of level 31, so a full chunk makes 1,024 pushes and 1,023 pops.
A counter of pushes less pops would end every chunk one higher. A 5-bit
counter wraps after 28 chunks without a core reset, and in the 29th chunk
group 1 would stay closed on a push at live depth 4 and lose the bottom node.
A saturating counter would leave every group open after about 27 chunks.

The enable is never taken from the push-or-pop decision of the same cycle
either. That decision is a one-cycle loop, computed a cycle ahead from
registered levels, which the kit update already slowed, and a gate's enable
has its own setup before the clock edge.

Enables and reset
~~~~~~~~~~~~~~~~~

Each new gate's enable is its bank's own load condition. It includes the
synchronous reset only where the bank has one: the stack levels, the node
register, the chunk count, the last latency and the fabric copy of the
status. The status hold register keeps its freeze in a core reset. A bank
without a reset gets no reset in its enable. The merge queue entries, for
example, load a run or shift on a pop and have no reset, so their gates open
on load or pop alone. Opened in reset, they would shift the entries on every
reset cycle in which the registers hold, and the equivalence of each
register with the RTL would fail on about 2,490 queue and 1,000 fetch
flip-flops, though nothing shows at the ports. The phase gates keep their
rule and stay open throughout a core reset (resets and modes above).

Every new gate is ``ICGx2_ASAP7_75t_L`` behind ``bvhb_clock_gate``,
instantiated in the RTL, and none is inferred in synthesis. Its test enable
is ``scan_en``, so every gate passes the clock in shift. Every enable starts
at registers, and none is taken from the decision of a single-cycle loop,
because a slow enable path adds the gate's setup to it.

Status snapshot, clear and checks across resets and shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults of the earlier levels are mended in revision D, and so in
bvhb_512, by ``eco/revd_fix_rtl.patch``, which make applies after
``eco/revd_rtl.patch``. The interface gives the outcomes at the ports
(`Interface <interface.rst>`_, section Revision D).

The status hold register has no reset, and its gate is closed while the core
is in reset, but the acknowledge keeps answering the fabric's requests then.
A fabric that leaves reset first would copy a register that holds nothing
since power-up, shift mode or the core reset. A load flag beside the hold
register marks it as loaded since the core reset. The flag changes only on
the edges on which the hold register may load, while the request is seen low,
so it is frozen with the data for the whole handshake and crosses as part of
it. It is cleared on such an edge in a core reset and set on the first load
after it. The fabric skips every copy made while the flag is low and keeps
its last snapshot, or 0 after its own reset. A request still in flight when
the core reset ends therefore copies nothing, and the next handshake brings
the first snapshot after the reset. The flag is one more ``core_clk``
flip-flop, without a gate.

The clear acknowledge was forced to 0 in a core reset while the request could
still be high. The fabric then saw the clear end, and the core, out of reset,
applied the same request again and raised the acknowledge once more, which
took the request of the next write. In a core reset the acknowledge now
falls only with the request, as outside it, so the four-phase loop sees no
extra transition. A request that the core has not yet acknowledged stays
pending through the reset and is applied after it. At power-up or after
shift mode, both resets are asserted, the fabric holds its request at 0, and
the acknowledge falls within the core reset, so no clear is pending.

In shift mode every clock gate is open, so registers behind closed gates
load out of any functional state, and they keep it after ``scan_en`` falls
until the synchronized core reset clears them. Each check block therefore
has a flag that is cleared while ``scan_en`` is 1 and set while its reset is
asserted, and it checks only while the flag is set, its reset is released and
``scan_en`` is 0. ``bvhb_merge_selector`` and ``bvhb_merge_reader`` take
``scan_en``, and ``bvhb_box_store`` and ``bvhb_key_buffer`` the core reset,
for this alone. Synthesis keeps nothing of the flags, so they add nothing to
the netlist.

Clock tree and layout
~~~~~~~~~~~~~~~~~~~~~

The layout keeps the frozen block's floorplan, pins, macro places, power grid
and bumps, on the updated kit from synthesis on. After global placement each
new gate is moved to the centre of its sinks, the scan chains are stitched
by location over the same flip-flops and balanced as before, and the spare
cells are placed. The tree is built through the gates and balanced over gated
and ungated sinks, with the grade's buffer beside each macro clock gate's
tap. That buffer brought the ``core_clk`` skew from 42.3 ps on the frozen
block to 19.2 ps on the grade (``runs/signoff_1200.rst``). A gated branch
carries one more cell, and the frozen block meets the skew bar of 45.5 ps
(5% of the period) by only 3.2 ps, so the tree must balance the insertion
delay across gated and ungated branches. The ``core_clk`` skew and the port
register skew must stay within 45.5 ps, with hold met at FF.

The spare cells keep revision B's capacity and kinds, 50 groups of 14 cells
with a group within 20 um of every register, and their flip-flops hang on
``core_clk``. Four ``fab_clk`` spare flip-flops stand beside the AHB slave,
so that a later metal-only change can add a fabric register.

Verification
~~~~~~~~~~~~

The RTL change is ``eco/revd_rtl.patch``, applied after revision C's patches
to a copy (``make revd-sources``). It adds the gates, their enables and the
revision number and nothing else, so ``rtl/``, ``tb/`` and the earlier
patches stay as released. The testbench change ``eco/revd_tb.patch`` expects
STATUS[31:24] = 3, requires a full-chunk latency of exactly 3,101 cycles, and
adds two runs. ``+test=long_run`` sends 64 full chunks back to back without a
reset, with register reads beside them. ``+test=clear_completion`` writes
ERROR_CLEAR ever closer to a chunk completion and requires clears that fall
on both sides of it.

Gating must not move a single cycle. ``tests/revd/compare.sh`` therefore
runs every run of revision D's testbench on revision C's RTL and on revision
D's side by side and compares their port traces cycle for cycle, the deepest
chunk, each reset in mid-traffic, ``long_run`` and ``clear_completion``
included. It masks ``ahb_hrdata[31:24]`` in the data phase of STATUS reads,
where revision C reads 2 and revision D 3. Its self-test
(``compare.sh selftest``) requires a difference at the node port on a copy
whose group enable is read one entry too late. ``tests/unit/run_revd.sh`` runs
the gated stack against revision C's ungated one. ``tests/revd/run.sh`` runs
revision D's testbench on revision D, and the locked testbench and the
testbenches of revisions B and C on their own RTL. It also requires four
cases to fail, each with its own message:

- the locked testbench on revision D, at STATUS reads alone,
- revision D's testbench on revision C, at STATUS reads alone,
- revision D's testbench on a copy with a merge width of 4, at the fixed
  latency,
- a clear sweep that starts after the completion's window, which meets no
  completion.

The mends of the status snapshot, the clear and the checks in shift mode are
tested by ``+test=reset_edges``, which ``eco/revd_fix_tb.patch`` adds to the
testbench after the locked patches. Its five parts can also run alone
(``+part=power_up``, ``overlap``, ``clear``, ``shift`` or ``shift_exit``). The run releases the
fabric first from power-up and reads the four snapshot registers while the
core is held in reset. It lets a fabric reset end inside a core reset after
counted chunks and an error. It sweeps a core reset across the clear's
acknowledge in 40 spacings of 0.15 core cycles, with ERROR_CLEAR read in every
``fab_clk`` cycle, and in a second series writes a new clear at the first read
of 0. It enters shift mode at 10 ns 300 cycles after a closing beat, asserts
both resets, releases the fabric first and checks a chunk of 50. In 40 more
cases it enters shift mode in a merge pass, 127 to 271 cycles after the
closing beat of a chunk of 400 to 470, lowers ``scan_en`` with both reset pins
high, and asserts both resets 1 to 20 cycles later, at the 10 ns clocks or at
the rated ones, before a checked chunk of 50.
``tests/revd/run.sh`` runs it at both merge widths and requires each of the
first four parts to fail, with its own messages, on revision D without
``eco/revd_fix_rtl.patch``, and ``tests/d512/run.sh`` does the same for
bvhb_512. It also requires the last part to fail, with the merge checks'
messages, at both merge widths on a copy of revision D whose flags are never
cleared. bvhb_512 at its merge width does not fail that way. ``tests/revd/compare.sh``
leaves this run out, since it tests where revision D differs from revision C.

Revision D's sign-off configuration (``signoff/bvhb_revd.toml``) holds it to
the block's limits, the logic power goal and the fixed latency. It has no
frozen table, since every mask changes, and the project's pin check compares
the pin positions with release 1.0's exactly. Sign-off's equivalence check
and its gate-level run of the testbench go through all 68 gates. The
project's own checks of revision D are ``make test-enables-revd`` (every
gate's test enable on ``scan_en``), ``enables-revd`` (every enable path from a
register, with 20 ps of setup slack at SS), ``loops-revd``, ``scan-sim-revd``,
``spares-check-revd``, ``clock-check-revd``, ``pin-order-revd`` and
``power-report-revd``, which sums revision D's sign-off power by kind and
unit as above.

Results
~~~~~~~

Revision D's sign-off run on its layout with the reset mends
(signoff_revd_mends) gives 9.79 mW of logic power on the workload at TT,
6.55 mW below revision C and 3.21 mW inside the goal. The flip-flops take
4.64 mW (9.18 in revision C), the clock tree and gates 2.28 mW (3.82) and the
other logic 2.74 mW (3.27). The latency is 3,101 cycles in every run. The
measured saving of each bank is in ``runs/signoff_revd.rst`` (on release
1.5's layout), the figures of the layout with the mends in
``runs/reset_mends.rst``, and the targets against them in the README.

Derivative bvhb_512
-------------------

Clusters that rebuild their dynamic geometry every frame need the hierarchy of
a chunk sooner, and for them power counts more than the size of a chunk. The
derivative bvhb_512 serves them. It builds chunks of up to 512 primitives with
revision D's function, clock gates and register map, in three SRAM macros
instead of twelve. Each key buffer is one ``fakeram7_64x256`` (64 words of
eight records), and the box store is one ``fakeram_256x128`` (256 words of two
boxes). The ports, their widths, the bit positions of the node word, the
clocks and the period, the port budgets and the order of the pins along each
edge are the block's, so the cluster top wires the derivative like the block.
It is built from synthesis on the updated kit. What you see at its ports and
registers is in the interface document (interface, derivative bvhb_512).

The derivative is built and signed off (signoff_d512_record,
``runs/signoff_d512.rst``). The derivations below are the plan's, from the
block's measured unit figures, and each measured figure beside them names its
run.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Revision D
     - bvhb_512
   * - Chunk
     - Up to 1,024 primitives in 512 beats
     - Up to 512 primitives in 256 beats. Beats after the 512th primitive are
       dropped and set the sticky error.
   * - Key
     - 31 bits, {Morton[20:0], index[9:0]}
     - 30 bits, {Morton[20:0], index[8:0]}, in a 32-bit lane with bits 31:30
       written 0
   * - Pad key
     - 7FFFFFFF (hex)
     - 3FFFFFFF (hex)
   * - Key buffers
     - Four ``fakeram7_128x64`` each
     - One ``fakeram7_64x256`` each
   * - Box store
     - Four ``fakeram_256x64``
     - One ``fakeram_256x128``
   * - Merge passes
     - Seven, and the sorted chunk ends in buffer B
     - Six, and the sorted chunk ends in buffer A
   * - Emitter stack
     - 31 entries
     - 30 entries, and level 31 still marks an empty entry
   * - Node word
     - The block's fields
     - The block's bit positions. Node numbers and indices are below 512,
       leaf counts are 2 to 512, and the unused high bits are 0.
   * - ID at 0x000
     - 4256_4842 ("BVHB")
     - 4256_4835 ("BVH5")
   * - STATUS[31:24]
     - 3
     - 3, the revision of the register map
   * - Latency of a full chunk
     - 3,101 cycles
     - 1,545 cycles (signoff_d512_record), at most 1,600
   * - Chunk period, back to back
     - 3,613 cycles
     - 1,801 cycles (signoff_d512_record), at most 1,850
   * - Macro power in the IR model
     - 56 mW (4 mW a 128x64, 6 mW a 256x64)
     - 36 mW (12 mW a 64x256, 12 mW a 256x128)

Sizes
~~~~~

The key keeps the 21-bit Morton code and appends a 9-bit index, so it is the
30-bit value {Morton code[20:0], primitive index[8:0]}, and every key of a
chunk is still unique. A partial chunk is padded to 512 records with the key
3FFFFFFF (hex), in the same way as the block pads to 1,024. A real key can
equal the pad only in a full chunk (index 511 with every Morton bit set), where
there are no pads. The head selector compares {finish, key} in 31 bits, so an
exhausted run still sorts above the pad key.

Pass p merges runs of 8 x 2^(p - 1) records pairwise, so six passes turn 64
runs of 8 into one run of 512. Odd passes read buffer A and write B, and even
passes read B and write A, so pass 6 leaves the sorted chunk in buffer A, the
buffer that received the runs. Every pass handles all 512 records (64 groups)
whatever N is, so its cycle count is fixed. The emitter's fetch reads the
sorted keys from buffer A. Buffer A is therefore read or written in every
phase of a chunk, and buffer B serves the merge unit alone.

A 30-bit key has split levels 0 to 29. The levels in the stack fall strictly
from bottom to top, so 30 entries always suffice. Level 31 still marks an
empty entry, which revision D's occupancy gating of the stack groups reads.

The stack forms the node word as a concatenation whose widths follow the index
and count sizes. With 9-bit indices and 10-bit counts, a word changed in its
sizes alone would be 92 bits wide and every field above the node number would
move. The derivative therefore builds the node word from fields zero-extended
to the block's widths (10, 11, 11, 48, 5 and 11 bits), so each field keeps the
block's bit position.

Memories
~~~~~~~~

Both new macros are single port and have the Liberty timing of the 128x64
(218 ps from clock to output, 50 ps of setup and hold), so the read latency of
three cycles and the pass overhead of the block carry over.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Memory
     - Macro
     - Layout
   * - Buffer A, buffer B
     - ``fakeram7_64x256``
     - Record r is in word r / 8, lane r mod 8. One read returns the eight
       records of a word, one run group, as in the block.
   * - Box store
     - ``fakeram_256x128``
     - The stored box of index i is in word i[8:1], half i[0]. Bits 127:96
       are written 0.

A key buffer word holds eight lanes of 32 bits. Word w holds records 8w to
8w + 7.

=======  =====================  =====================  ============
Lane     Record bits            Written 0              Record
=======  =====================  =====================  ============
0        29:0                   31:30                  8w
1        61:32                  63:62                  8w + 1
l        32l + 29 to 32l        32l + 31 to 32l + 30   8w + l
7        253:224                255:254                8w + 7
=======  =====================  =====================  ============

Beat k of a chunk carries primitives 2k and 2k + 1, whose indices share bits
8:1, so one beat writes one whole box-store word and no write mask is needed.
The emitter reads the word of a leaf and selects its half by index bit 0.

=======  ==========================================
Bits     Contents of box-store word i[8:1]
=======  ==========================================
47:0     Stored box of the even index (i[0] = 0)
95:48    Stored box of the odd index (i[0] = 1)
127:96   Written 0
=======  ==========================================

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency counts as for the block, from the edge that accepts the closing
beat to the edge of ``node_last``. The table takes each step from the block's
measured unit figures at W = 8. The block's merge unit takes 1,037 cycles for
seven passes of 128 groups, which is 20 cycles a pass besides the groups and
one for the done pulse, so a pass of 64 groups takes 84 cycles. The emitter
takes 2N + 7 cycles.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Step (full chunk of 512)
     - Cycles
     - Source
   * - Closing beat to key
     - 2
     - Key unit test
   * - Key to last run word
     - 4
     - Bitonic unit test
   * - Bitonic done, merge start, emitter start
     - 3
     - Block's workload run less its unit figures
   * - Merge, six passes of 64 groups, 6 x 84 + 1
     - 505
     - Merge unit test, 84 cycles a pass
   * - Emitter, 2 x 512 + 7
     - 1,031
     - Emitter unit test
   * - Latency, planned
     - 1,545
     -
   * - Latency, measured
     - 1,545
     - signoff_d512_record
   * - Bound
     - 1,600
     -
   * - Margin
     - 55
     -
   * - Ingest, first beat to closing beat (256 beats)
     - 255
     -
   * - Restart, ``node_last`` to the next first beat
     - 1
     -
   * - Chunk period, planned
     - 1,801
     -
   * - Chunk period, measured
     - 1,801
     - signoff_d512_record
   * - Bound
     - 1,850
     -
   * - Margin
     - 49
     -

Every pass handles all 512 records and the walk takes 2(N - 1) cycles, so the
latency depends on N alone and is the same for every full chunk. A partial
chunk of N primitives (N of 2 or more) takes 523 + 2(N - 1) cycles. The
derivative's testbench (``tests/d512/run.sh``) checks this exactly for N = 2,
3, 7, 8, 9, 300, 500, 501, 511 and 512 and holds every full chunk to exactly
1,545 cycles. Sign-off measured 1,545 cycles with a spread of 0 within a run
and across runs, and a chunk period of 1,801 cycles (signoff_d512_record).
The bounds of 1,600 cycles of latency and 1,850 of chunk period are the
derivative's sign-off limits (``signoff/bvhb_512.limits.toml``).

A stage added on the path raises the latency and the chunk period by the same
amount, because the period is the latency plus 256 cycles. The chunk bound
therefore binds first. 49 cycles are left for added stages, about 8 a pass,
and not the 55 that the latency bound alone would leave.

Power
~~~~~

The requirements give the IR model's power for the block's two macros only.
The derivative's macros get theirs from a fit of those two figures as a cost a
for each bit of the word (the macro's inputs and outputs) and a cost b for
each stored bit. The 128x64 gives 64a + 8,192b = 4 mW and the 256x64
64a + 16,384b = 6 mW, so b = 1/4,096 mW and a = 1/32 mW.

====================  ==========  ===========  ==========================
Macro                 Word bits   Stored bits  IR-model power
====================  ==========  ===========  ==========================
``fakeram7_128x64``   64          8,192        4 mW, the requirements'
``fakeram_256x64``    64          16,384       6 mW, the requirements'
``fakeram7_64x256``   256         16,384       8 + 4 = 12 mW
``fakeram_256x128``   128         32,768       4 + 8 = 12 mW
====================  ==========  ===========  ==========================

The three macros count 36 mW in the drop analysis, against 56 mW for the
twelve of revision D. A fit on the stored bits alone would give 6 mW for a
64x256 and 10 mW for a 256x128. The derivative's limits take the fit with a
cost for the word, which counts the wider word as the larger cost and gives
the higher total. Sign-off adds these figures on top of each macro's own
Liberty power, which in this kit is the same for every macro. The plan
estimated the derivative at about 48 mW on the workload at TT, against
75.8 mW for revision D (signoff_revd_record).

Sign-off measured 48.42 mW on the layout with the reset mends
(signoff_d512_mends, 48.26 mW on release 1.6's). The macros take 39.16 mW, the
36 mW of the IR model and 3.16 mW of their own Liberty power, and the logic
9.26 mW against the goal of at most 13.0 mW. The figure rests on
typical-only SRAM views and is an estimate. Its split by kind and by unit is
in ``runs/signoff_d512.rst``.

Floorplan
~~~~~~~~~

The outline follows from 53% starting utilization, (cell area of the scan
netlist + macro area) / core area, as for the block. Revision D starts at
50.5% in the released core, so its cells take about 7,290 um2, and the
derivative's shorter keys and stack take a little less.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Item
     - Planned
     - Measured
   * - ``fakeram7_64x256``, buffers A and B
     - 33.25 x 46.8 um, 1,556.1 um2
     -
   * - ``fakeram_256x128``, box store
     - 16.72 x 84.0 um, 1,404.5 um2
     -
   * - Macro area, 2 x 1,556.1 + 1,404.5
     - 4,517 um2
     - 4,516.7 um2 (signoff_d512_record)
   * - Revision D's cells with scan, 0.505 x 25,715 - 5,698
     - about 7,290 um2
     -
   * - Derivative's cells with scan
     - about 7,000 um2
     - 7,045 um2 (d512_floorplan)
   * - Core, (7,000 + 4,517) / 0.53
     - about 21,700 um2
     - 209.52 x 103.68 um, 21,723 um2 (signoff_d512_record)
   * - Starting utilization
     - 53%
     - 53.2% (d512_floorplan, ``make floorplan-check-d512``)
   * - Die at about 2:1
     - about 210 x 106 um
     - 211.68 x 105.84 um, 22,404 um2, 2.00:1 (signoff_d512_record)
   * - Die area allowed
     - 20,000 to 24,500 um2
     -
   * - Aspect allowed, width / height
     - 1.8 to 2.2
     -

At 53% and about 2:1 the die stays within its limits while the cells take
between about 5,740 and 8,090 um2. The derivative comes out about the size of
bvhb_compact, because the merge unit at W = 8 and the stack dominate the area.
Its gains are the latency, which is halved, and the macro power.

Six passes end in buffer A, so buffer A must face the run writer, the merge
unit and the emitter's fetch at once. In the block's order from west to east
(buffer A, merge, buffer B, emitter) the fetch's 256-bit read data would cross
the merge column and buffer B. The first candidate therefore stacks both
buffers in one column west of the centre, with their pins facing east:

- the ingest pins, the key unit and the box-store write pipeline lie west of
  the buffer column,
- buffer A sits beside the bitonic unit and the emitter's fetch, and buffer B
  beside the south half of the merge unit, so the bitonic unit, the merge unit
  and the fetch share the pin edge,
- the emitter and the box store, its pins facing west, lie at the east edge
  with the node output pins.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Macro column
     - Nets that cross it
     - M6 tracks over it
   * - Buffers A and B, stacked, about 94 um
     - Key stream (about 65) and box-store write bus (about 110, pipelined),
       about 175 in all. The floorplan report counts 180.
     - about 1,460. The report counts 1,469, of which 1,100 are usable, and
       the crossing takes 16%.
   * - Box store, 84 um
     - Node output (98, or the word ahead of its register). The report
       counts 98, of which 96 are the node output.
     - about 1,300. The report counts 1,312, of which 983 are usable, and
       the crossing takes 10%.

Pin bands
~~~~~~~~~

The ``fakeram7_64x256`` has 521 signal pins on its 46.8 um pin edge, all on M4,
and they are not spread along it. ``rd_out[255:0]`` lie on 256 consecutive M4
tracks at 0.048 um pitch (y 0.06 to 12.30 um in the macro), and ``wd_in[255:0]``
likewise (y 19.55 to 31.79 um). Each of these bands fills every M4 track over
its 12.24 um, where a 128x64 uses about one track in three. Averaged over the
whole edge the pins take 53% of the M4 tracks, which hides the bands. With a
third of this pin density, the global route of revision D's layout already
filled 106% of M6 at buffer A's pin edge, where the run words and the write
bus meet (``runs/revd_layout.rst``).

=========================================  =======================
Figure, one 256-pin band                   Value
=========================================  =======================
M4 tracks in the band, 0.048 um pitch      256, every one a pin
M6 tracks over the band, 0.064 um pitch    about 191
M5 width for 256 escapes, 0.048 um pitch   about 12.3 um
Bands on the stacked buffer edge           4 along about 94 um
=========================================  =======================

M6 alone cannot take a band's 256 escapes, so each band fans out on M5 in
front of it. Every band gets an escape channel free of cells, and the buses
that cross the buffer column come down away from the bands.

Before the first placement the floorplan script reports, for the first
candidate and for one other, each column's cell area against its free area,
the nets that cross each macro column against the tracks over it, and for each
256-pin band its M4 use, the M5 width of its escape and the M6 tracks over it.
The candidate is chosen from those figures, and the floorplan report
(``runs/d512_floorplan.rst``) gives them for both.

The second candidate, split, keeps the block's order from west to east:
buffer A west of the merge unit with its pins facing east, and buffer B east
of it with its pins facing west. Its merge column starts at 72.3% of its free
area, over the 60% that the report allows, the nets that cross the two buffers
(384 and 419) take 70% and 77% of the M6 over them, and the fetch's 240
read-data nets cross buffer B. The stacked candidate misses none of its
figures and is chosen (``runs/d512_floorplan.rst``, commit e7c80d3). Its
merge column starts at 51.2%, and each 256-pin band needs an M5 escape of
13.0 um, with 143 usable M6 tracks of 191 over it. Buffer B is turned by 180
degrees and buffer A mirrored, so the four bands meet in the middle of the
column and both ends stay free for the buses that cross it. The global route
of the second layout (d512_layout, ``runs/d512_layout.rst``) has no overflow,
and no gcell at the buffer column is over capacity.

The bump pattern is the block's, fitted to the new outline. On the die of
211.68 x 105.84 um it gives 3 rows of 10 bumps, 15 on VDD and 15 on VSS
(``signoff/bvhb_512_bumps.toml``, generated by ``scripts/bump_sources.py``
from the derivative's DEF).

What is unchanged
~~~~~~~~~~~~~~~~~

The RTL is revision D's with the package's chunk, key, index, count,
buffer-word and pass sizes changed, two new wrappers (``bvhb_sram_64x256``
and ``bvhb_sram_256x128``), new bodies for the key buffer (lane packing) and
the box store (one word a beat, the half selected on read), the emitter's
fetch on buffer A, and the node word built from zero-extended fields. The
change is the patch ``d512/rtl.patch``, applied after revision D's patches to
a copy, so ``rtl/``, ``tb/`` and the earlier patches stay as released. The
testbench is revision D's patched testbench with ``d512/tb.patch``, which
brings the derivative's sizes, chunk lengths up to 512 and the drop at the
513th primitive, the new ID, behavioural models of the two macros and the
bounds above.

A chunk of at most 512 primitives gives the same tree in both parts.
``tests/d512/compare.sh`` runs revision D's RTL and the derivative's on the
same chunks and requires the same node stream, node for node and field for
field, timing aside. Only the split levels differ. The derivative's key is one
bit shorter above the index, so revision D's Morton levels 10 to 30 become 9 to
29, and the index levels 0 to 8 are equal. Revision D's level 9 (index bit 9)
never occurs for N of 512 or less. ``tests/d512/run.sh`` runs the derivative's
testbench.

These carry over from revision D, fitted to the new outline where they are
placed:

- the clock gates, the stack's gating by occupancy and the banks gated on
  their loads, each gate with ``scan_en`` as its test enable,
- the spare cells, with the ``fab_clk`` spare flip-flops beside the AHB
  slave,
- scan, with 15 chains on ``core_clk`` and one on ``fab_clk``, stitched by
  location and balanced within each domain,
- the clock tree built through the gates, with the grade's buffer beside each
  macro clock gate's tap,
- the grid's layers and the bump pattern,
- the resets, the modes, the crossings and the first access after each reset.

Sign-off uses ``signoff/bvhb_512.toml``, which includes the locked
``signoff/bvhb_512.limits.toml``: the block's clocks, port budgets, IR limit
and layers, the new macro powers, the latency and chunk bounds, the outline
range and revision D's logic power goal of at most 13.0 mW. It has no frozen
table.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - bvhb_512
     - Run
   * - Synthesized cells, registers, clock gates
     - 38,714, 12,458, 65
     - d512_mends_layout2 (166f237)
   * - Placed cells, cell area after routing
     - 48,175, 7,935.2 um2
     - signoff_d512_mends
   * - Wire, router and DRC violations
     - 320 mm, 0 and 0
     - signoff_d512_mends
   * - Setup at SS, TT, FF
     - +43.4, +222.1, +277.5 ps
     - signoff_d512_mends
   * - Hold at FF, TT, SS
     - +10.5, +17.7, +30.4 ps
     - signoff_d512_mends
   * - core_clk skew, port register skew
     - 18.9 ps, 8.4 ps (limit 45.5 ps)
     - signoff_d512_mends
   * - Clock slew, clock latency
     - 26.0 ps (limit 60 ps), 290 ps
     - signoff_d512_mends
   * - Static IR drop
     - 1.20% (8.4 mV), limit 3%
     - signoff_d512_mends
   * - Power, logic power (workload, TT)
     - 48.42 mW, 9.26 mW (goal at most 13.0)
     - signoff_d512_mends
   * - Scan chains
     - 15 on ``core_clk`` of 825 or 826 flip-flops, 1 on ``fab_clk`` of 72
     - ``make scan-sim-d512``
   * - Spare cells
     - 636 in 46 groups, every register within 15.3 um of a group
     - ``make spares-check-d512``
   * - Node stream against revision D
     - 130,918 nodes of 612 chunks equal field for field
     - ``tests/d512/compare.sh all``
   * - Mutants, all and control
     - 29 of 30, 19 of 20, the two survivors caught by
       ``tests/unit/run_d512_mutants.sh``
     - signoff_d512_mends

The layout is the one with the reset mends (d512_mends_layout2, commit
166f237), and the sign-off run is on the tree of commit 41a566f. Sign-off's
skew counts the spare flip-flops, which the tree builder clocks with their
neighbours. Without them the project's clock check gives 17.8 ps (``make
clock-check-d512``). The own checks of the derivative pass on this layout:
test enables on all 65 gates, banned cells, SLVT share (0.0%), loops and clock
gate enables, clock check, scaled pin order (every pin within 0.059 um of its
scaled place), floorplan, spares and the power report. The view check misses
one arc (``d512_views`` in signoff/pending). ``runs/reset_mends.rst`` gives
the worst paths and what was not run, and ``runs/signoff_d512.rst`` the
records of release 1.6's layout.

Reference model
---------------

``model/bvhb_model.py`` (Python 3, standard library only) computes, for a
chunk, the keys, stored boxes, every merge pass through a cycle model of the
insertion network and its drain, the emitter stack and its depth, the node
stream, the chunk rules with their errors, and the cycle counts of the table
above, from per-unit constants kept in one place. Run
``python3 model/bvhb_model.py --width 8 --seed S --n N`` to print a chunk's
node words (``--boxes-out`` and ``--nodes-out`` write hex files for the
testbench).
``tests/model/test_model.py`` runs under pytest.
