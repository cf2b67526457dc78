========================================
Run 06: first clock tree and hold repair
========================================

Run 06 built the clock tree on the placed database of run 04, took the SRAM
clock pins onto the register tree, re-read the SDC with propagated clocks,
and repaired setup and hold at the slow and fast corners. It is the first run
past placement, and it did not close.

The insertion delay of ``clk`` is about 600 ps at the slow corner. The
register medians under the unit gates range from 573 to 635 ps, and the
macros' clock pins spread from 658 to 726 ps.

.. code-block:: text

   LAT clk   fetch_gate.gate     n= 1373 min= 587.7 med= 595.0 max= 613.5
   LAT clk   lookup_gate.gate    n= 4388 min= 535.3 med= 573.4 max= 648.4
   LAT clk   queue_gate.gate     n= 2184 min= 593.7 med= 604.5 max= 617.5
   MACROLAT  op_store.data_memory_way[0].half[0].memory.sram  slow 657.7 fast 391.8
   MACROLAT  op_store.data_memory_way[3].half[1].memory.sram  slow 726.0 fast 451.5
   [INFO RSZ-0046] Found 5193 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8709 hold buffers.
   worst slack max -844.18
   worst slack min 6.53
   tns max -785161.50

Hold repair closed hold (+6.5 ps) with 8,709 buffers. The worst hold
endpoint before repair was a scan input (``fetch_awake$_DFF_P_/SI``, -77.7 ps),
since neighbouring flops on a chain are close together. Setup
ended at -844 ps. The worst path runs from the fetch buffer's read pointer to
a queue entry, through a chain of placement buffers (``place10111`` to
``place10114``) that each drive about 40 loads at 130 to 160 ps a stage:

.. code-block:: text

   Startpoint: fetch_buffer.head[0]$_DFF_P_
   Endpoint: queue.bank[2].row[5].stored[52]$_DFF_P_
     652.0  652.0   clock network delay (propagated)
      ...
     134.4 1421.3 ^ place10114/Y (BUFx5_ASAP7_75t_R)
     149.9 1571.1 ^ place10113/Y (BUFx5_ASAP7_75t_R)
     137.7 1708.8 ^ place10112/Y (BUFx3_ASAP7_75t_R)
     159.4 1868.1 ^ place10111/Y (BUFx5_ASAP7_75t_R)
       0.9 2215.6 ^ queue.bank[2].row[5].stored[52]$_DFF_P_/D

These endpoints were not among the violators with ideal clocks in run 03,
so the loss comes from the clock tree and the repair after it. Among the
violators are the enables of the bank clock gates (``ICGx1 ENA`` pins): a gate
sits near the top of its branch and sees the clock earlier than its registers,
which is the late-enable risk named in the plan. The causes still to be
separated are the repair's rebuffering of high-fanout select nets after hold
buffers were added, and the gate enable timing.

Not run: routing on a closed tree, parasitic extraction, power and IR.
