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
balanced ``core_clk``, so the cluster must balance its tree to all three. The
block's insertion delay is in its Liberty view.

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
Shift at 100 MHz (10 ns on both clocks), and apply both resets before
returning to functional mode.

Hand-off views
--------------

You build the views for the cluster top with ``make views``. It reads the
frozen block's final DEF and GDS (``build/bvhb/final/``) and writes into
``build/views/frozen/``. ``make views-eco`` does the same for the ECO database
(``build/eco/bvhb_eco.def`` and ``bvhb_eco.gds``) on the kit update's platform
in ``build/eco/kit/``, and writes into ``build/views/eco/``. Neither target
rebuilds the layout, so run ``make final`` or ``make eco`` first. A missing
input stops the target with a hint. The views are redone only when the
content of the DEF, the GDS, the technology LEF or the extraction rules
changes, or the script that writes them.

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
     - ``sdc/bvhb_func.sdc``, ``sdc/bvhb_shift.sdc``
     - Constraints of the functional and the scan shift mode, with the two
       files that they source beside them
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
corner's clock-to-output, which would hide hold misses at the cluster top. The views are written from the layout's constraints without
``set_driving_cell``, since the timing model would otherwise count the clock
port's driver into every arc. Those constraints leave ``scan_en`` free, so the
scan ports have arcs too. The copied SDC sources the sign-off command's clock
arrival helper for the port budgets' reference pin. The writer leaves out
exceptions given with ``-through`` or ``-to`` (the ``scan_en`` paths between
the clocks, the reset bounds and the crossings), so those arcs are timed as
plain paths and can be pessimistic.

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
  the full cell libraries and the constraints of the views, with zero delay
  on the sample ports and no clock uncertainty. Every cell with signal pins
  must have a timing view.
- For the sample ports ``node_valid``, ``node_data[0]``, ``ing_ready``,
  ``ahb_hreadyout`` and ``ahb_hrdata[0]`` (clock-to-output) and
  ``ing_valid``, ``ing_box[0]`` and ``ahb_hsel`` (setup), rise and fall, the
  view and the block must agree within 10 ps or 5%, whichever is larger. The
  view of the next corner misses the block's clock-to-output at these ports
  by 66 ps or more.
- Every clock-to-output of the sample ports must fall from slow to typical to
  fast.

The self-test, which ``make views`` also runs, gives the check swapped slow and
fast views, an abstract without ``node_valid``, and a slow view whose
``node_valid`` clock-to-output is 50 ps late. Each must fail with its own
message, so a crash or another failure does not count.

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

Committed views
---------------

The LEF, the Liberty views and the pin order of each level are committed in
``views/frozen/`` and ``views/eco/``. Sign-off holds each level's files equal
to the ones in ``build/views/LEVEL/`` (Liberty figures within 1%). After a
change to the layout, run ``make views`` or ``make views-eco`` and copy these
five files into the level's folder. The GDS, netlist, SPEF and SDC are never
committed.
