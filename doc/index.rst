========
op_cache
========

Decoded-op cache and fetch buffer of one core of a radiation-tolerant RV64GC
processor, in ASAP7 at 850 MHz. The block turns 32-byte fetch windows into up
to four 64-bit decoded ops a cycle for rename, from a 64-set, 4-way cache of
decoded lines, and marks ops whose sources fail parity instead of stopping
the core.

The documents of the block are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Document
     - Content
   * - `Specification <specification.rst>`_
     - Design, units and pipeline, memories, clocks and resets, floorplan,
       clock gating and scan, power grid, sizes and timing budgets
   * - `Interface <interface.rst>`_
     - Ports, op format, handshakes cycle by cycle, register map, counters,
       parity injection, invalidation and BIST, resets and the outcome
       wherever requests meet on one resource
   * - `Integration notes <integration.rst>`_
     - Pin order, clocks, reset sequencing, rename and fetch unit
       obligations, power and IR share, hand-off views
   * - `Design review <design_review.rst>`_
     - Faults found in the architecture, their fixes and the runs that cover
       them
