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
but run 03 did not time them. The queue and register-port unit gates have
their enables tied high, and OpenSTA passes no clock edge through such a
gate, so about 2,750 registers behind them were unclocked during that
placement. The clock-tree stage times them, which is where most of the loss
appears. Later placements (runs 04 and 05) take those two enables as unknown
in every flow session, and run 08 below starts from run 05. Among the
violators are the enables of the bank clock gates (``ICGx1 ENA`` pins): a gate
sits near the top of its branch and sees the clock earlier than its registers,
which is the late-enable risk named in the plan. The causes still to be
separated are the repair's rebuffering of high-fanout select nets after hold
buffers were added, and the gate enable timing.

Run 08 built the tree again on run 05's database, with each SRAM on its
own buffer fed from the tree net nearest the register median. After the tree
and repair it reached -83.6 ps of setup (TNS -1.52 ns) at SS and +3.8 ps of
hold at FF with 4,181 hold buffers (53,316 cells). The worst path ends on a
queue bank gate's enable, whose setup is 79 ps: the gate enables now limit
setup. Global routing then ended with no overflow (28.2 % usage,
984,878 um), but its estimates gave -463 ps of setup and -268 ps of hold
against the unchanged placement estimates, a difference that extraction has
not yet explained. Detailed routing was started and had about 28,500
violations at 90 % of its first pass when the session ended.

Not run: a completed detailed route, parasitic extraction, power and IR.
