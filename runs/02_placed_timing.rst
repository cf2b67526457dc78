=============================================
Runs 02 to 04: placed timing of the lookup path
=============================================

Run 02 placed the RTL after the replacement fix. Setup at SS failed by
144.5 ps on the path from the op store's line number into the aligner's
per-slot "through" flags, and by 42 ps on the tag compare into the hit queue.

.. code-block:: text

   Startpoint: op_store.store_id[1]$_DFF_P_
   Endpoint: op_store.aligner.through[3][0]$_DFF_P_
                              -144.5   slack (VIOLATED)
   Startpoint: lookup.compare_start[2]$_DFF_P_
   Endpoint: lookup.hit_queue[0][19]$_DFF_P_
                               -41.9   slack (VIOLATED)

Between runs 02 and 03 the RTL of the aligner and the lookup and the
placement settings both changed, and the intermediate states were not kept,
so the gain cannot be split between them. Run 03 failed by 3.4 ps on the tag
compare alone. Run 04, on the RTL of commit 3fea029 with the flow's placement
settings of that time, met setup and hold before the clock tree.

.. list-table:: Placed timing by run (SS setup, FF hold, ideal clocks)
   :header-rows: 1

   * - Run
     - WNS setup (ps)
     - TNS setup (ps)
     - WNS hold (ps)
     - Cells (taps too)
     - Utilization
   * - 02
     - -144.5
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 03
     - -3.4
     - -23.6
     - 18.6
     - not recorded
     - not recorded
   * - 04
     - 19.4
     - 0.0
     - 19.4
     - 51,465
     - 54.97 %

Run 04 also reported two unconstrained endpoints and an estimated global
route overflow of 614 at placement, both open at that point.
