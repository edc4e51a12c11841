Interface
=========

Amritsar-BVHB takes a chunk of up to 1,024 primitive bounding boxes on its
ingest port and sends the internal nodes of one bounding-volume hierarchy for
that chunk on its node port. You configure it and read its status over an
AHB-Lite slave on the fabric clock. This page states what you see at the ports
and registers, with every rule that a testbench needs. The internal design is
in the specification.

Ports
-----

Every port bit is used. Inputs marked asynchronous go through a two-flop
synchronizer in their own domain.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 909 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 2,000 ps, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - AHB bus reset, active low
   * - ``ing_valid``
     - in
     - 1
     - ``core_clk``
     - A beat is offered
   * - ``ing_ready``
     - out
     - 1
     - ``core_clk``
     - The block accepts the beat
   * - ``ing_last``
     - in
     - 1
     - ``core_clk``
     - Final beat of the chunk
   * - ``ing_single``
     - in
     - 1
     - ``core_clk``
     - Only box 0 of the beat is valid
   * - ``ing_box``
     - in
     - 192
     - ``core_clk``
     - Box 0 in [95:0], box 1 in [191:96]
   * - ``node_valid``
     - out
     - 1
     - ``core_clk``
     - A node is on ``node_data`` (no ready)
   * - ``node_last``
     - out
     - 1
     - ``core_clk``
     - The node is the root, the last of the chunk
   * - ``node_data``
     - out
     - 96
     - ``core_clk``
     - Node word
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fab_clk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - Transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - Bus ready (previous transfer complete)
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, 1 in scan shift mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs

Both clocks must run whenever either reset is asserted or released. Outside
reset either clock may stop. While ``core_clk`` is stopped, reads return the
last snapshot taken before it stopped, and a clear stays pending until it runs
again.

Ingest
------

Handshake
~~~~~~~~~

A beat is transferred at every rising edge of ``core_clk`` at which both
``ing_valid`` and ``ing_ready`` are high. ``ing_ready`` is the only
acceptance condition, and it never depends on ``ing_valid`` or the beat in the
same cycle. You can drop ``ing_valid`` between beats and change the beat while
it is not accepted. Gaps inside a chunk are allowed and do not change the
result or the latency, which counts from the closing beat.

Box format
~~~~~~~~~~

A box is 96 bits of 16-bit unsigned fixed point, relative to the chunk bounds.

=========  ========
Bits       Field
=========  ========
[15:0]     min x
[31:16]    min y
[47:32]    min z
[63:48]    max x
[79:64]    max y
[95:80]    max z
=========  ========

Beat k of a chunk (k from 0) carries primitive 2k as box 0 and primitive
2k + 1 as box 1. The primitive index is its position in the chunk, 0 to 1,023.
With ``ing_single`` the beat carries only primitive 2k, and box 1 is ignored.
The block does not check that min is at most max. Every value is processed by
the rules below.

Chunk rules
~~~~~~~~~~~

A chunk starts with the first beat accepted while the block is idle and
enabled. It closes at the first of these beats:

- the beat with ``ing_last``,
- the beat that carries the 1,024th primitive (beat 511, box 1),
- a beat with ``ing_single``.

N is the number of primitives kept, 1 to 1,024. The beat that closes the chunk
is the closing beat.

``ing_last`` is mandatory on the final beat of every chunk, a full chunk
included, and ``ing_single`` is legal only together with ``ing_last``. When a
chunk closes on a beat without ``ing_last``, the block enters the drop state.
In the drop state ``ing_ready`` is high (unless the core is in reset), and
every beat is accepted and discarded up to and including the next beat with
``ing_last``. The closed chunk is processed meanwhile, so its nodes are exactly
those of a chunk of its N primitives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Closing beat
     - Outcome
   * - ``ing_last``, with or without ``ing_single``
     - Normal close, no error
   * - Carries the 1,024th primitive, no ``ing_last``
     - N = 1,024, ERRORS bit 0 set, drop state
   * - ``ing_single`` without ``ing_last``
     - Box 0 kept, N = 2k + 1, ERRORS bit 1 set, drop state

The ERRORS bit is set on the ``core_clk`` edge after the one that accepts the
closing beat.

A source that sends 1,030 primitives in one chunk gets a chunk of the first
1,024, and beats 512 to 514 are dropped. A source that leaves out
``ing_last`` on a full chunk loses the next chunk as well, because its beats
are dropped up to its own ``ing_last``.

When ``ing_ready`` is high
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ing_ready`` is low in every cycle in which the core's synchronized reset is
asserted. Outside reset it is high in these cycles only:

- while the block is idle (no chunk in ingest, merge or emit) and CONTROL.enable
  has reached the core,
- during the ingest of the current chunk, from its first beat up to and
  including its closing beat,
- in the drop state.

It is low from the cycle after the closing beat through the cycle in which
``node_last`` is high (for N = 1, through the end of the emit phase), unless
the block is in the drop state. It rises again within 4 cycles after that when
enable is set. A chunk in ingest is completed even if enable is cleared during
it.

``ing_ready`` follows every change of enable within 8 ``core_clk`` cycles,
counted from the data phase of the write, or from the edge at which the
synchronized fabric reset asserts. It rises 3 cycles after a write that sets
enable while the block is idle.

Keys and stored boxes
---------------------

You need these rules to predict the node words.

The centroid of each axis is c = (min + max) >> 1, with a 17-bit sum and a
16-bit result. The Morton code m[20:0] takes the top seven bits of each
centroid, for i = 0 to 6:

- m[3i] = cx[9 + i]
- m[3i + 1] = cy[9 + i]
- m[3i + 2] = cz[9 + i]

The key is the 31-bit value {m[20:0], index[9:0]}, so every key of a chunk is
unique, and two primitives with the same Morton code are ordered by index.
Keys are sorted in ascending order.

The stored box is the input box rounded outward to 8 bits per axis:
{max z[15:8], max y[15:8], max x[15:8], min z[15:8], min y[15:8],
min x[15:8]}, 48 bits. A stored max code q stands for the bound q * 256 + 255,
so the stored box always contains the input box.

Partial chunks are padded inside the block to 1,024 records with the key
7FFFFFFF (hex). Pads never reach the output. A real key can equal 7FFFFFFF
only in a full chunk (index 1,023 with every Morton bit set), where there are
no pads.

Node output
-----------

Tree
~~~~

Let k(0) to k(N - 1) be the sorted keys. Internal node i, for i from 0 to
N - 2, splits leaves i and i + 1 at level d(i), the highest bit in which k(i)
and k(i + 1) differ (0 to 30). The tree is the binary radix tree of the keys.
The root covers leaves 0 to N - 1. The node that covers leaves a to b is the
node j (a <= j < b) with the largest d(j). Its left child covers leaves a to j
and its right child leaves j + 1 to b, and a range of one leaf is that leaf.
Because the keys are unique, the largest level in any range is reached at one
node only, so the tree is unique.

A chunk of N primitives gives exactly N - 1 nodes. They come out in post-order
(left subtree, right subtree, then the node), so every child comes out before
its parent and the root comes out last, with ``node_last``. A chunk of one
primitive gives no node and no ``node_last``.

Node word
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [9:0]
     - Node number i
   * - [20:10]
     - Left child. Bit 10 is 1 for a leaf. Bits [20:11] hold the primitive
       index of a leaf or the node number of a node.
   * - [31:21]
     - Right child, in the same form (bit 21 is the leaf flag)
   * - [79:32]
     - Box, the union of both children's stored boxes, in the stored box
       layout (min fields take the minimum, max fields the maximum)
   * - [84:80]
     - Split level d(i)
   * - [95:85]
     - Leaf count under the node, 2 to 1,024

The box of a leaf is its primitive's stored box. The box of a node is the
union over all leaves under it.

Timing
~~~~~~

There is no backpressure. The node writer must take a node in every cycle in
which ``node_valid`` is high. ``node_last`` is high only together with
``node_valid``. ``node_data`` carries no meaning while ``node_valid`` is low,
and is never unknown after reset. The nodes of a chunk come out within
2(N - 1) consecutive cycles that end with ``node_last``, with gaps that depend
on the keys.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency of a chunk is t(last) - t(close) in ``core_clk`` cycles, where
t(close) is the rising edge that accepts the closing beat and t(last) the edge
at which ``node_last`` is high. It depends only on N, so it is the same for
every full chunk. The chunk period is the number of cycles from the first beat
of one full chunk to the first beat of the next, with ``ing_valid`` held high
and enable set. The block is built with ``MERGE_WIDTH`` = 8.

================================  ==============
Figure                            Bound
================================  ==============
Latency of a full chunk           at most 3,200
Spread of full-chunk latencies    0
Chunk period                      at most 3,700
================================  ==============

These are the sign-off limits. A build with ``MERGE_WIDTH`` = 4 is also legal,
and its bounds are 4,096 cycles of latency and 4,596 of chunk period. At
``MERGE_WIDTH`` = 4 a chunk of N primitives (N of 2 or more) takes
1,895 + 2(N - 1) cycles, a full chunk 3,941 with a spread of 0, and the chunk
period is 4,453. For N = 1 the emit phase ends 1,887 cycles after the closing
beat. The measured figures at ``MERGE_WIDTH`` = 8 are in the specification.

Registers
---------

The registers sit on ``fab_clk`` behind the AHB-Lite slave. Offsets are byte
addresses on ``ahb_haddr[11:0]``. Data is 32 bits, little endian. Bits not
listed read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 52 16

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] 4256_4842 (hex)
     - 4256_4842
   * - 0x004
     - CONTROL
     - RW
     - [0] enable. The core starts a new chunk only while it is set.
     - 0
   * - 0x008
     - STATUS
     - RO
     - [3:0] phase, [8] core_in_reset, [16] clear_pending
     - 0
   * - 0x00C
     - CHUNKS
     - RO
     - [15:0] chunks completed since the core reset, modulo 65,536
     - 0
   * - 0x010
     - LATENCY
     - RO
     - [15:0] latency of the last completed chunk in ``core_clk`` cycles
     - 0
   * - 0x014
     - ERRORS
     - RO
     - [0] too_many_primitives, [1] single_without_last, both sticky
     - 0
   * - 0x018
     - ERROR_CLEAR
     - W, R
     - Writing [0] = 1 starts a clear if none is pending. Reads [0] =
       clear_pending.
     - 0

This is the map of the released levels (the frozen block, its ECO, the grade
and the compact derivative). Revision B differs in STATUS and CHUNKS,
revision C also in what a clear does, and revision D from revision C only in
its revision number, as their own sections state.

Phase codes are 0 idle, 1 ingest (from the first beat until the merge starts),
2 to 8 merge passes 1 to 7, and 9 emit. Other codes never occur. The drop
state is not shown in the phase. Phase 2 starts 7 cycles after the closing
beat. The first pass takes 150 cycles and each later pass 148 (270 and 268 at
``MERGE_WIDTH`` = 4, 86 and 84 on bvhb_512). Phase 9 starts 1,045 cycles after
the closing beat (1,885 at ``MERGE_WIDTH`` = 4, 513 on bvhb_512), and phase 0
follows on the edge of ``node_last``, or at the end of the emit phase for
N = 1. A chunk is completed when its emit phase ends,
which for N of 2 or more is the cycle of ``node_last``. LATENCY holds the
latency defined above. For N = 1 it counts to the end of the emit phase,
which has no port event.

STATUS[3:0], CHUNKS, LATENCY and ERRORS are read from a snapshot that is taken
from the core continuously by a request and acknowledge handshake. A read
returns values that the core held together at one time within the 16
``fab_clk`` cycles before the read's data phase. While the core is in reset the
last snapshot stays, and Fabric reset alone gives the outcome when the fabric
leaves reset first. core_in_reset comes from
the synchronized core reset through a synchronizer and follows it within
4 ``fab_clk`` cycles. clear_pending reads the same bit as ERROR_CLEAR[0].

Transfers
~~~~~~~~~

A transfer is taken in an address phase in which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. SEQ is handled as NONSEQ. IDLE
and BUSY, and cycles without ``ahb_hsel``, get OKAY with no wait state.

A legal access is a 32-bit transfer (``ahb_hsize`` = 2) to one of the seven
offsets. It completes with OKAY and no wait state, except after a fabric
reset as stated below. Read data is valid in the data phase. A write takes
effect at the end of its data phase, so a read that follows it back to back
returns the new value. A write to an RO register is ignored and gets OKAY.

Every other access (any other size, any other offset, an unaligned address)
gets the two-cycle ERROR response and changes nothing. ``ahb_hreadyout`` is
low with ``ahb_hresp`` high in the first cycle, and both are high in the
second. ``ahb_hrdata`` is zero in every cycle outside the data phase of a
legal read, and is never unknown after reset.

Clearing errors
~~~~~~~~~~~~~~~

A write of ERROR_CLEAR with bit 0 set, while no clear is pending, raises a
request to the core. The core clears both sticky bits and acknowledges, the
request falls, and then the acknowledge falls. clear_pending reads 1 from the
cycle after the write's data phase until the acknowledge has fallen and been
seen in the fabric domain. With the core out of reset and both clocks
running, clear_pending reads 0 again at most 11 ``fab_clk`` cycles after the
write's data phase. The bound allows each of the four synchronizer crossings
to resolve one edge late. A write with bit 0 clear does
nothing. ERRORS reads the cleared value at the latest 16 ``fab_clk`` cycles
after clear_pending reads 0.

Resets
------

Both resets are active low and asynchronous at the pins. Each domain samples
its own pin through two flops, so its logic enters reset at the second rising
edge of its clock after the pin falls and leaves it at the second rising edge
after the pin rises (one edge later when the pin changes close to an edge). A
reset must last at least 4 cycles of its own clock with the clock running.
Every register behind the synchronizers uses the synchronized reset.

No port accepts a transfer while the logic behind it is in reset.
``ing_ready`` and ``node_valid`` are low in every cycle in which the
synchronized core reset is asserted. A beat offered in the up to two cycles
between the pin falling and the synchronized reset asserting can still be
accepted and is lost with the chunk. The AHB slave likewise holds a transfer
that arrives while its synchronized reset is asserted with wait states until
the reset ends.

Core reset alone
~~~~~~~~~~~~~~~~

- The chunk in progress is lost in every phase, and no further node of it is
  sent. A chunk in emit ends without ``node_last``. The node writer must
  discard it.
- The front end must abandon the chunk as well. The first beat accepted after
  a core reset always starts a new chunk, so the front end restarts from
  primitive 0.
- The drop state ends.
- ERRORS, CHUNKS and LATENCY clear in the core. Reads show them cleared at
  most 16 ``fab_clk`` cycles after the core leaves reset.
  STATUS.core_in_reset reads 1 while the core is in reset.
- CONTROL keeps its value, and its enable still reaches the core. With enable
  set, ``ing_ready`` rises within 6 cycles after the edge at which the core
  leaves reset.
- A pending clear stays pending and completes after the core reset ends.
  Revision D and bvhb_512 keep clear_pending at 1 across the reset until the
  clear has completed once. On the released levels and revisions B and C, a
  core reset that starts within a few cycles after the core has applied the
  clear can end the handshake twice: clear_pending reads 0, then 1 for a few
  cycles with no new write, and a write of ERROR_CLEAR made in between is
  taken by the old acknowledge and clears nothing. On those levels, read
  ERRORS after a clear that may have met a core reset and write ERROR_CLEAR
  again if it is not cleared.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``fab_rst_n`` is the AHB bus reset. The master must hold ``ahb_htrans`` at IDLE
while it is asserted, and ``ahb_hready`` must be high at one rising edge of
``fab_clk`` or more in that time, as AHB interconnects drive it during the bus
reset. The slave's address-phase registers have no reset and take IDLE from
that edge, after which ``ahb_hreadyout`` is high.

- Every register returns to its reset value, so enable becomes 0. STATUS,
  CHUNKS, LATENCY and ERRORS read 0 until the first snapshot after the reset,
  at most 16 ``fab_clk`` cycles after it ends. If the core is still in reset
  when the fabric reset ends, they read 0 until the first snapshot after the
  core leaves reset, and core_in_reset reads 1 once the core has been in
  reset for 4 ``fab_clk`` cycles. This holds on revision D
  and bvhb_512. The released levels and revisions B and C copy the core's
  hold register in that time even though it holds no snapshot since the core
  reset, so they return values left from before the core reset, from shift
  mode or from power-up (unknown in a four-state simulation). On those levels,
  read the four registers only after core_in_reset has read 0 and 16 more
  ``fab_clk`` cycles have passed.
- The core finishes its current chunk unchanged, with every node, and then
  starts no new chunk until enable is written to 1 again.
- A pending clear is cancelled. The core may or may not have cleared the
  errors already. A fabric reset never starts a clear.
- A transfer whose address phase falls in a cycle in which the synchronized
  fabric reset is still asserted (the first cycles after ``fab_rst_n`` rises)
  gets wait states with ``ahb_hreadyout`` low until the synchronized reset
  ends, at most 3 wait states, and is then performed normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - A sticky error event in the core cycle in which a clear is applied
     - The error stays set
   * - ERROR_CLEAR written with bit 0 set while a clear is pending
     - Ignored with OKAY. No second clear is queued.
   * - A beat in the drop state
     - Accepted and discarded. A beat with ``ing_last`` ends the drop state
       and is discarded too.
   * - ``ing_single`` without ``ing_last``
     - Box 0 kept, chunk closed, ERRORS bit 1, drop state
   * - 1,024 primitives without ``ing_last``
     - Chunk closed with N = 1,024, ERRORS bit 0, drop state
   * - The drop state lasts beyond the end of the closed chunk
     - The block stays in the drop state and is idle (phase 0). A new chunk
       starts only with a beat after the one with ``ing_last``.
   * - A beat in the first cycle after ``core_rst_n`` rises
     - Not accepted while ``ing_ready`` is low. The first accepted beat starts
       a new chunk.
   * - An AHB access in the first cycle after ``fab_rst_n`` rises
     - Wait states until the synchronized reset ends, then performed with OKAY
   * - Core reset while idle
     - The block stays idle. Registers as for any core reset.
   * - Core reset during ingest
     - The chunk is lost. The front end restarts the chunk after the reset.
   * - Core reset during a merge pass
     - The chunk is lost. No node is sent.
   * - Core reset during emit
     - The chunk is lost. The node writer sees nodes without ``node_last``.
   * - Core reset in the drop state
     - The closed chunk and the drop state are lost. The next accepted beat
       starts a new chunk.
   * - Fabric reset in mid-chunk
     - The chunk completes with every node. No new chunk starts until enable
       is set again.
   * - Both resets together
     - The outcomes of both. The core comes out idle with enable 0.
   * - Enable cleared while a chunk is in ingest, merge or emit
     - The chunk completes. No new chunk starts, except that a chunk waiting
       at the port can still start if the current one completes within 8
       ``core_clk`` cycles after the data phase of the write.
   * - Enable cleared while idle, with beats offered
     - A beat accepted before ``ing_ready`` falls starts a chunk, which
       completes. ``ing_ready`` falls within 8 ``core_clk`` cycles after the
       data phase of the write.
   * - A read of STATUS, CHUNKS, LATENCY or ERRORS while the core is in reset
     - The last snapshot, with core_in_reset read as 1. After a fabric reset
       that ends while the core is in reset, see Fabric reset alone.
   * - Two primitives with equal Morton codes
     - Ordered by index. Their split level is below 10.
   * - Equal boxes
     - As for equal Morton codes. The node box is their common stored box.
   * - N = 1
     - No node, no ``node_last``. CHUNKS counts the chunk.
   * - N = 2
     - One node, the root, with two leaf children, count 2 and ``node_last``
   * - Revision C: a chunk completes in the core cycle in which a clear is
       applied
     - The chunk is counted, so CHUNKS reads 1 after the clear. LATENCY takes
       the chunk's latency as usual.
   * - Revision C: a chunk completes after the write of ERROR_CLEAR and
       before clear_pending reads 0
     - The order is free. A chunk that completes before the clear is applied
       is lost with the count, and one that completes on or after it is
       counted, so CHUNKS may read either count after the clear.
   * - Revision C: a fabric reset while a clear is pending
     - The clear is cancelled. The core may or may not have cleared CHUNKS
       already, as for ERRORS. After the first snapshot CHUNKS reads the kept
       or the cleared count, with the chunks completed since.
   * - Revision C: a core reset while a clear is pending
     - The core reset clears CHUNKS. The clear stays pending and is applied
       after the core reset ends, before any chunk can complete, so CHUNKS
       counts from the end of the reset as after any core reset.

Scan
----

The block is full scan with 16 chains. Chain j runs from ``scan_in[j]`` to
``scan_out[j]``. No chain mixes domains. The lengths are those of the chains
as stitched in the placed netlist at ``MERGE_WIDTH`` = 8.

=========  ============  ===============================
Chains     Clock         Flip-flops a chain
=========  ============  ===============================
0 to 14    ``core_clk``  856 or 857 (12,842 in all)
15         ``fab_clk``   56
=========  ============  ===============================

The scan shift simulation of the placed netlist traces the same lengths.

In shift mode (``scan_en`` = 1) both clocks run at 10 ns and every clock gate
is open. Hold ``scan_en`` at 0 in functional mode. After shift mode, assert
both resets before functional use. You can assert them while ``scan_en`` is
still 1, or in any cycle after it falls, at the 10 ns clocks or at the rated
ones. From the first shift cycle until each domain's logic has entered reset
with ``scan_en`` at 0 (section Resets), the outputs carry no meaning.

The assertions in the RTL of revision D and bvhb_512 are off from shift mode
until the synchronized core reset has been asserted and released. Those of
the earlier levels can stop an RTL simulation of shift mode, or of the cycles
between shift mode and the resets, since registers behind open clock gates
leave their functional states. They say nothing about the logic.

Revision B
----------

Revision B is the ECO level with a 32-bit chunk count and a revision number.
Its ports, timing and every rule above are those of the released levels,
except for the registers and scan chains below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 36 42

   * - Offset
     - Name
     - Released levels
     - Revision B
   * - 0x000
     - ID
     - 4256_4842 (hex)
     - 4256_4842 (hex)
   * - 0x008
     - STATUS
     - [31:24] read 0. Reset value 0.
     - [31:24] revision number, 1. Reset value 0100_0000 (hex).
   * - 0x00C
     - CHUNKS
     - [15:0] chunks completed since the core reset, modulo 65,536. [31:16]
       read 0.
     - [31:0] chunks completed since the core reset, modulo 2^32
   * - 0x01C
     -
     - Unmapped, two-cycle ERROR
     - Unmapped, two-cycle ERROR

STATUS[3:0], [8] and [16] keep their meaning. STATUS[31:24] is a constant and
does not come from the snapshot, so it reads 1 in every legal read of STATUS
on revision B, after either reset as well. Read it to tell the levels apart.
The ID is the same on every level, and 0x01C gives ERROR on every level.

Chunk count
~~~~~~~~~~~

CHUNKS counts every completed chunk, N = 1 included, and wraps to 0. Two reads
less than one wrap time apart give the number of chunks between them as their
difference modulo 2^32 (modulo 65,536 on a released level). The shortest wrap
time comes with the shortest chunks.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Chunks, back to back
     - Period at 909 ps
     - 16-bit count
     - 32-bit count
   * - Full, N = 1,024
     - 3,613 cycles, 3.28 us
     - 215 ms
     - 3.9 hours
   * - Shortest, N = 1
     - 1,048 cycles, 0.95 us
     - 62 ms
     - 1.14 hours

The full-chunk period is the one that the testbench's workload run measures
(see the specification, latency and throughput). The N = 1 period is the
closing beat to the end of the emit phase (1,047 cycles) and one cycle of
restart, as the reference model gives it (``model/bvhb_model.py --n 1``).

CHUNKS is read from the status snapshot like the released count. All 32 bits
of one read come from one snapshot, which the core's hold register takes on
one ``core_clk`` edge and the fabric copies on one ``fab_clk`` edge. A read
while the count carries from 0000_FFFF to 0001_0000 therefore returns one of
these two values, never 0001_FFFF or 0000_0000, and the same holds for every
other carry and for the wrap from FFFF_FFFF to 0. You need not read CHUNKS
twice to check its halves.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Reset
     - Count in the core
     - What a read returns
   * - Core reset alone
     - All 32 bits clear
     - CHUNKS keeps the last snapshot taken before the reset while the core is
       in reset, and reads 0 at most 16 ``fab_clk`` cycles after the core
       leaves reset. STATUS[31:24] reads 1.
   * - Fabric reset alone
     - Kept, and counts the chunk in progress when it completes
     - CHUNKS reads 0 in all 32 bits, and STATUS reads 0100_0000 (hex), until
       the first snapshot after the reset, at most 16 ``fab_clk`` cycles after
       it ends. CHUNKS then reads the kept count.

Scan
~~~~

Revision B adds 32 flip-flops on ``core_clk`` (16 count bits and 16 hold bits
of the snapshot) and 16 on ``fab_clk`` (the fabric's copy of the upper count).
Chains 0 to 14 hold 858 or 859 flip-flops (11 of 858 and 4 of 859, 12,874 in
all), and chain 15 holds 72. Shift mode is unchanged.

Revision C
----------

Revision C is revision B with a clear that also restarts the chunk count, and
with the revision number 2. Its ports, timing, scan chains and every rule of
revision B are kept, except for the registers below.

.. list-table::
   :header-rows: 1
   :widths: 10 13 25 25 27

   * - Offset
     - Name
     - Released levels
     - Revision B
     - Revision C
   * - 0x008
     - STATUS
     - [31:24] read 0. Reset value 0.
     - [31:24] revision number, 1. Reset value 0100_0000 (hex).
     - [31:24] revision number, 2. Reset value 0200_0000 (hex).
   * - 0x00C
     - CHUNKS
     - [15:0] chunks completed since the core reset, modulo 65,536
     - [31:0] chunks completed since the core reset, modulo 2^32
     - [31:0] chunks completed since the later of the core reset and the
       last clear, modulo 2^32
   * - 0x018
     - ERROR_CLEAR
     - Writing [0] = 1 starts a clear of ERRORS if none is pending
     - As on the released levels
     - Writing [0] = 1 starts a clear of ERRORS and CHUNKS if none is pending

STATUS[31:24] is a constant, as on revision B, and reads 2 in every legal
read of STATUS on revision C, after either reset as well. After a fabric
reset STATUS reads 0200_0000 (hex) until the first snapshot. LATENCY, the ID
and every other register keep their revision B meaning, and 0x01C gives ERROR.

Clearing errors and the count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clear uses the request and acknowledge of the released levels (see
Clearing errors above), and the core applies it on one ``core_clk`` edge. On
that edge the core clears ERRORS and sets the count to 0, or to 1 when a chunk
completes on the same edge. LATENCY is not cleared. CHUNKS reads the cleared
count, which holds the chunks completed from the clear on, at the latest 16
``fab_clk`` cycles after clear_pending reads 0. A read before then can return
the count from before the clear.

Two reads of CHUNKS give the chunks between them as their difference modulo
2^32 only when no clear was applied between them. The rows for revision C in
the table of where requests meet give the outcome when a clear meets a
completion or a reset.

Revision C adds no flip-flop, and its scan chains are those of revision B.

Revision D
----------

Revision D is revision C rebuilt with its clocks gated for lower power, and
with the revision number 3. Its ports, port timing, registers and every rule
of revision C are kept cycle for cycle, the outcome wherever requests meet
included, and a full chunk still takes exactly 3,101 ``core_clk`` cycles from
the closing beat to ``node_last``. Beside the revision number, it differs from
revision C only where a reset or shift mode meets the status snapshot or the
clear, as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Revision C and earlier
     - Revision D and bvhb_512
   * - Fabric reset that ends while the core is in reset, then reads of
       STATUS, CHUNKS, LATENCY or ERRORS
     - Values left from before the core reset, from shift mode or from
       power-up, until about 16 ``fab_clk`` cycles after the core leaves reset
     - Phase 0 with core_in_reset 1, and 0 in CHUNKS, LATENCY and ERRORS,
       until the first snapshot after the core leaves reset
   * - Core reset in the cycles after the core has applied a clear
     - clear_pending can read 0, then 1 again with no new write, and a write
       of ERROR_CLEAR in between clears nothing
     - clear_pending reads 1 until the clear has completed once, and every
       write made while it reads 0 starts a clear
   * - Core reset while a clear is pending, before the core has applied it
     - Applied after the core reset ends
     - Applied after the core reset ends
   * - Shift mode and the cycles up to both resets, in an RTL simulation
     - The RTL's assertions can fire
     - The RTL's assertions are off until the core reset has been released

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Level
     - STATUS[31:24]
     - STATUS after a fabric reset alone, until the first snapshot
   * - Released levels
     - 0
     - 0000_0000 (hex)
   * - Revision B
     - 1
     - 0100_0000 (hex)
   * - Revision C
     - 2
     - 0200_0000 (hex)
   * - Revision D
     - 3
     - 0300_0000 (hex)

STATUS[31:24] is a constant, as on revisions B and C, and reads 3 in every
legal read of STATUS on revision D, after either reset as well. CHUNKS,
LATENCY, ERRORS, the clear of ERRORS and CHUNKS, the ID and every other
register keep their revision C meaning, and 0x01C gives ERROR. The rows for
revision C in the table of where requests meet hold for revision D, except
that a clear that the core applied before a core reset is not applied again
after it. The core reset clears CHUNKS either way.

Revision D has revision C's flip-flops and one more, which marks the core's
hold register as loaded since the core reset, stitched anew by location in its
own placement. Chains 0 to 14 hold 858 or 859 flip-flops and chain 15 holds 72,
as on revision C, but the order along each chain is new. Every clock gate,
the 59 that revision D adds included, takes ``scan_en`` as its test enable,
so every gate is open in shift mode. Shift mode is unchanged.

Derivative bvhb_512
-------------------

bvhb_512 is revision D's function on chunks of up to 512 primitives. Its
ports, their widths, the port timing, the registers and every rule of
revision D are kept, the outcome wherever requests meet included, except for
the sizes and figures below. Each rule above that names 1,024 primitives, a
31-bit key or seven passes holds for the derivative with the value of this
table.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Item
     - Revision D
     - bvhb_512
   * - Primitives a chunk, N
     - 1 to 1,024
     - 1 to 512
   * - Closing beat without ``ing_last`` by count
     - The beat that carries the 1,024th primitive (beat 511, box 1)
     - The beat that carries the 512th primitive (beat 255, box 1)
   * - Primitive index and node number
     - Below 1,024
     - Below 512
   * - Key
     - {m[20:0], index[9:0]}, 31 bits
     - {m[20:0], index[8:0]}, 30 bits
   * - Pad key
     - 7FFFFFFF (hex)
     - 3FFFFFFF (hex)
   * - Split level d(i)
     - 0 to 30
     - 0 to 29
   * - Leaf count of a node
     - 2 to 1,024
     - 2 to 512
   * - ID at 0x000
     - 4256_4842 (hex), "BVHB"
     - 4256_4835 (hex), "BVH5"
   * - STATUS[31:24]
     - 3
     - 3
   * - STATUS phase codes
     - 2 to 8 for merge passes 1 to 7, 9 for emit
     - 2 to 7 for merge passes 1 to 6, 9 for emit. Code 8 never occurs.
   * - Latency of a chunk of N, N of 2 or more
     - 1,055 + 2(N - 1)
     - 523 + 2(N - 1)
   * - Latency of a full chunk
     - Exactly 3,101, at most 3,200
     - Exactly 1,545, at most 1,600, the same for every full chunk
   * - Chunk period, full chunks back to back
     - 3,613, at most 3,700
     - 1,801, at most 1,850

The bounds of 1,600 and 1,850 cycles and the spread of 0 are the
derivative's sign-off limits. The latency and the chunk period are defined as
for the block (latency and throughput above). Sign-off measured 1,545 and
1,801 cycles with a spread of 0 (signoff_d512_record), and the derivative's
testbench (``tests/d512/run.sh``) checks 523 + 2(N - 1) exactly for N = 2, 3,
7, 8, 9, 300, 500, 501, 511 and 512.

Chunk rules
~~~~~~~~~~~

A chunk closes at the first of these beats: the beat with ``ing_last``, the
beat that carries the 512th primitive, or a beat with ``ing_single``. A chunk
that closes at the 512th primitive without ``ing_last`` has N = 512, sets
ERRORS bit 0 (too_many_primitives) and enters the drop state. A source that
sends 513 primitives or more in one chunk therefore gets a chunk of the first
512, and every later beat up to and including the one with ``ing_last`` is
dropped. With 520 primitives, beats 256 to 259 are dropped. A chunk of exactly
512 primitives whose last beat carries ``ing_last`` closes normally, with no
error.

Keys and nodes
~~~~~~~~~~~~~~

The key is the 30-bit value {m[20:0], index[8:0]}, with the Morton code of the
block. Bits 29:9 of the key are the Morton code and bits 8:0 the index, so
d(i) is 9 to 29 where two keys differ in their Morton codes and 0 to 8 where
they share it. Partial chunks are padded to 512 records with 3FFFFFFF (hex),
and a real key can equal it only in a full chunk.

The node word keeps the block's bit positions, and the unused high bit of each
field is 0.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - On the derivative
   * - [9:0]
     - Node number i
     - 0 to 510. Bit 9 is 0.
   * - [20:10]
     - Left child
     - Bit 10 is the leaf flag, bits [19:11] hold the index or node number,
       and bit 20 is 0.
   * - [31:21]
     - Right child
     - Bit 21 is the leaf flag, bits [30:22] hold the index or node number,
       and bit 31 is 0.
   * - [79:32]
     - Box
     - As on the block
   * - [84:80]
     - Split level d(i)
     - 0 to 29
   * - [95:85]
     - Leaf count
     - 2 to 512. Bit 95 is 0.

The tree is the binary radix tree of the keys, so a chunk of at most 512
primitives gives the same tree and the same node order on the derivative as
on revision D. Each node word is equal, except that a split level of 10 or
more on revision D is one lower on the derivative. Revision D's level 9
cannot occur in such a chunk, because every index is below 512.

Registers
~~~~~~~~~

The registers are revision D's. The ID reads 4256_4835 (hex), the ASCII
characters "BVH5", so software can tell the derivative and its chunk size
from the block, which reads 4256_4842 ("BVHB"). STATUS[31:24] reads 3, the
revision of the register map, as on revision D, and after a fabric reset alone
STATUS reads 0300_0000 (hex) until the first snapshot. LATENCY holds the
derivative's latency, which fits its 16 bits. CHUNKS counts 32 bits and is
restarted by the clear, as on revisions C and D. Its chunks are shorter, so
it wraps sooner.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Chunks, back to back
     - Period at 909 ps
     - 32-bit count wraps after
   * - Full, N = 512
     - 1,801 cycles (signoff_d512_record), 1.64 us
     - 1.95 hours
   * - Shortest, N = 1
     - 516 cycles, derived, 0.47 us
     - 34 minutes

The N = 1 period is the closing beat to the end of the emit phase (515
cycles) and one cycle of restart.

Scan
~~~~

The derivative has 16 chains, 15 on ``core_clk`` and chain 15 on ``fab_clk``,
stitched by location in its own placement and balanced within each domain.
Every clock gate takes ``scan_en`` as its test enable, and shift mode is
unchanged. Chains 0 to 14 hold 825 or 826 flip-flops and chain 15 holds 72
(``make scan-sim-d512`` on the second layout, d512_layout, which shifts
through every chain).
