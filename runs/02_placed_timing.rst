===============================================
Runs 02 to 05: placed timing of the lookup path
===============================================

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
compare alone. Runs 04 and 05 met setup and hold before the clock tree. Run
05 is on the RTL of commit 3fea029 and the flow of commit fa32f5b.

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
   * - 05
     - 14.8
     - 0.0
     - 19.4
     - 51,491
     - 54.98 %

Run 04 reported two unconstrained endpoints (scan ports in ``func``), which
run 05 bounds with a written reason in ``constraints/func.sdc``. Both runs
estimate a global-route overflow at placement (614 and 735), mostly
horizontal along the data-macro channels and the macro read-data nets. That
estimate, with five overflow passes only, is not a routing result.

Run 05's worst setup path runs from the aligner to a queue entry:

.. code-block:: text

   op_store.aligner.oldest[0] -> queue.bank[0].row[*].stored[36]
   27 stages, arrival 1095.6 ps, slack +14.8 ps (SS)
   fetch_data[*] -> fetch_buffer.data[*]: hold slack +19.4 ps (FF)
