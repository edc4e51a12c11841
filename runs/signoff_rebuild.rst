Sign-off of the rebuilt layout
==============================

``make signoff`` at commit 5381fd6 rebuilt the layout from the synthesized netlist to GDS, wrote the hand-off
views, and ran the whole sign-off and the project's own checks on the result. The layout came out with the
same figures as ``signoff_first`` (commit 070a01e), stage by stage, so the flow repeats at its pinned thread
count.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 4 s
   OPEN  goals        2 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN bvhb (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

Against the first run, ``rebuilt`` now passes on the committed LEF and Liberty views, and ``record`` holds
every main figure to runs/signoff.csv. The two open goals are the locked latency and chunk bounds of the merge
width of 8 (signoff/pending).

============================  ===============  ===============
Figure                        signoff_first    signoff_rebuild
============================  ===============  ===============
Setup slack, func SS          +19.7 ps         +19.7 ps
Hold slack, func FF           +9.5 ps          +9.5 ps
Setup slack, shift SS         +592.6 ps        +592.6 ps
Static IR drop                1.15%            1.15%
Power                         77.1 mW          77.1 mW
Placed cells                  38,119           38,119
============================  ===============  ===============

Of the project's own checks, the four-state reset check, the Vt share (no SLVT cell), the banned-cell count
on the routed netlist (none), the floorplan check with its failing case and the loop report passed. The scan
shift simulation of the routed netlist passed on all 16 chains, but its failing case did not fail as it
should: the copy with two swapped links lost the space that ends an escaped net name, so the simulator
refused the copy for its syntax. The swap now keeps that space (commit 93a16dd), and on the routed netlist
the copy fails on chains 3 and 7 as it must.

The timing views of ``make views`` pass their read-back check, but a session that loads all three corners
gives clock-to-output figures that do not belong to their files, so the absolute figures of those views
are unchecked beyond the comparison that sign-off's ``rebuilt`` makes.
