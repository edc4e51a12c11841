Amritsar-BVHB
=============

Amritsar-BVHB is the bitonic-merge BVH builder of the ray-tracing accelerator,
one block a cluster on ASAP7 at 1.1 GHz, built with a merge width of 8.

- `Specification <specification.rst>`_ describes the design, its sizes,
  floorplan, latency and throughput.
- `Interface <interface.rst>`_ gives the ports, chunk rules, node format,
  registers and resets.
- `Integration <integration.rst>`_ states what the cluster top provides and
  assumes.
- `Kit-update ECO <eco.rst>`_ lists what the ECO changed.
- `Revision B ECO <eco_revb.rst>`_ lists what revision B changed.
- `Revision C ECO <eco_revc.rst>`_ lists what revision C's metal-only change
  used and remade.
- `Revision D <revd.rst>`_ lists what revision D's clock gating changed and
  its power before and after.
- `Derivative bvhb_512 <d512.rst>`_ lists what the derivative changes from
  the block, with its planned latency, power and area.
- `Make targets by level <targets.rst>`_ lists the layout stages, views,
  checks and test scripts of each level.
- `Design review <design_review.rst>`_ lists the failing cases, their fixes,
  and the tests and runs that cover them.

The run records are in ``runs/``.
