==============================================
Run 07: global route of the first clock tree
==============================================

Run 07 routed run 06's database globally, on M2 to M7 for signals. It ended
with no overflow after the extra iterations, which the estimate at placement
(735) had left in doubt. The channels between the data macros carry the
read-data buses, and the layer usage stays under 40 % everywhere.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              665647        242036           36.36%             0 /  0 /  0
   M3             1025431        388400           37.88%             0 /  0 /  0
   M4              806798        279355           34.63%             0 /  0 /  0
   M5              958838        263357           27.47%             0 /  0 /  0
   M6              859730        251509           29.25%             0 /  0 /  0
   M7              874576        119821           13.70%             0 /  0 /  0
   Total          5191020       1544478           29.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1041412 um
   [INFO GRT-0303] Global routing runtime = 00:21:02
   worst slack max -1035.02
   worst slack min -167.27

With global-route parasitics, setup is 1,035 ps short and hold 167 ps short,
so detailed routing was not started. The timing loss comes from the clock
tree of run 06 and is the next work: the tree's gated branches, the bank-gate
enable paths and the repair of the high-fanout select nets after the hold
buffers. Routability is not the limit at this utilization.
