Amritsar-BVHB
=============

Amritsar-BVHB is the bitonic-merge BVH builder of the ray-tracing accelerator,
one block a cluster on ASAP7 at 1.1 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
