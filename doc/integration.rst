Integration
===========

Amritsar-BVHB is a flat hard block of 227.232 um by 114.75 um, placed once in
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

You build the views for the cluster top with ``make views``. The target reads
the final DEF and GDS (``build/bvhb/final/``) and writes into
``build/views/``. It never rebuilds the layout, so run ``make final`` first. It
stops with a hint when either file is missing. The flow's results folder is
not read, because a new placement empties it while the final DEF and GDS stay.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File in ``build/views/``
     - Contents
   * - GDS
     - ``bvhb.gds``
     - Copy of the final GDS
   * - LEF
     - ``bvhb.lef``
     - Abstract from ``write_abstract_lef``: outline, signal pins, the VDD
       and VSS pins, and every layer that the block uses blocked over the die
   * - Liberty
     - ``bvhb_slow.lib``, ``bvhb_typical.lib``, ``bvhb_fast.lib``
     - Timing model from ``write_timing_model`` at the SS, TT and FF corners
   * - Netlist
     - ``bvhb.v``
     - Routed netlist, written from the final DEF without fill, decap and tap cells
   * - SPEF
     - ``bvhb.spef``
     - Parasitics extracted from the final DEF with the flow's rules and its
       one extraction corner
   * - SDC
     - ``sdc/bvhb_func.sdc``
     - Copy of the functional mode's constraints, with the two files that it
       sources beside it
   * - Pin order
     - ``bvhb_pins.csv``
     - Every signal pin with its direction, edge, layer and position, in um
       from the south-west corner along its edge

Each Liberty view is written in a session of its own, because with several
corners loaded every view takes the slow corner's clock-to-output, which would
hide hold misses at the cluster top. The views are written from the layout's
constraints without ``set_driving_cell``, since the timing model would
otherwise count the clock port's driver into every arc. Those constraints
leave ``scan_en`` free, so the scan ports have arcs too. The views keep the
block's on-chip variation derate, so a top that derates the block's cell again
counts it twice. The SRAM macros have one Liberty view, which serves all three
corners. The copied SDC sources the sign-off command's clock arrival helper
for the port budgets' reference pin.

``make views`` then reads the views back. The abstract is read with
``read_lef`` and must have the die's size, supply pins, and exactly the
signal pins of the Liberty views and of the pin order. The three Liberty views
are read with ``read_liberty`` and must have the same number of arcs. The
check then times the block's cell alone, with ideal clock and 10 fF on
``node_valid``, and fails unless the clock-to-output of ``node_valid`` at the
fast corner is below the one at the slow corner. The self-test, which
``make views`` also runs, shows the check refusing swapped slow and fast views
and an abstract without ``node_valid``.

The views of the routed block at commit 84ceaef read back as follows. The
abstract is 211.032 um by 106.380 um with 417 signal pins (196 west, 123
south, 98 east) and the VDD and VSS pins. Each Liberty view has 756 arc sets.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``node_valid`` clock-to-output (ps)
     - ``ing_valid`` setup (ps)
   * - Slow
     - 226.7
     - 237.5
   * - Typical
     - 92.9
     - 202.3
   * - Fast
     - 20.0
     - 184.9

Note that these figures come from the three views loaded as three corners of
one session, and are well below the views' own tables (the fast view lists
216 to 260 ps for ``node_valid`` at its smallest load). With the slow and fast
files swapped the same session gives 317.9 and 111.2 ps, so the session does
not read each corner's arcs from its own file. The check still orders the
corners correctly, but the absolute figures are unchecked.


The LEF, the Liberty views and the pin order are committed in ``views/``, and
sign-off holds them equal to the ones in ``build/views/`` (Liberty figures
within 1%). After a change to the layout, run ``make views`` and copy these
five files into ``views/``. The GDS, netlist and SPEF are never committed. The
ECO has no views yet.
