===================================================
Runs 13 and 14: where detailed routing gets stuck
===================================================

Run 13: run 11's detailed routing continued
===========================================

Run 13 is ``make signoff`` continued in run 11's clean clone, on 12 threads,
after the routing stage was split in two (commit ``4f62ecf``): global route
and repair (``flow/global_route.tcl``, ``11_global_route.odb``) and detailed
route, antennas and fill (``flow/detail_route.tcl``). Between ``339805c`` and
``4f62ecf`` the flow files up to global routing changed only in comments
(``flow/cts.tcl``), so run 11's databases up to ``11_global_route.odb`` were
kept and the detailed router started from it. The router now writes its
violations by type and place after every pass.

The first pass ended as in run 11 and in the 14-thread repeat: 52,185
violations after 51 minutes. The second pass took about 75 minutes and left
21,144:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21144.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      3      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    679      0    545      0     40      0     27      0
   EOL                  0    941      0    617      0    510      0    170      0     29      0      7
   Metal Spacing       20    444      0   2108      0    587      0    187      0     31      0      7
   Recheck              6    207      0    158      0     26      0      3      0      0      0      0
   Short                0   1302    106   1205     24    933     31    247      5     98      2      6
   eolKeepOut           0   4134      0   1954      0   2712      0    837      0    174      0     21

The report after the second pass (``route_drc.rpt-1.rpt``), counted in
10 um squares of the die (x to the right, y up, from its lower left corner;
columns without a violation hot spot left out), puts them at the lower ends
of the two data-macro channels, where the macros' pins reach the logic
below them. The macros stand from y = 43.2 um up; the west channel runs from
x = 82.1 to 112.3 um, the east one from 183.2 to 213.4 um.

.. code-block:: text

    y\x   80   90  100  110  120  130  ...  170  180  190  200  210
     40   39   53  334  150   16    3  ...   13  613  733  172    1
     30   13  112  803 1600  860  389  ...  768  996  834  306  176
     20   15   28  167  493  282   90  ...  678  931  477  157  148
     10    9    8   72   73   68   66  ...  231  331  334   69  117

Each channel is 30.24 um wide and carries the pins of four data macros,
about 520 each, on every M4 track of the macro edge. In run 11 the west
channel also held 1,691 of the 6,097 hold buffers (the east one 22), every
one a BUFx2: its four SRAMs were clocked at 506 to 565 ps, at the registers'
median of 564 ps, so each input needed its 50 ps of hold from up to five
buffers. The east channel's four SRAMs were clocked at 442 to 465 ps and
their inputs needed none.

At about 75 minutes a pass the router could not end within the session, and
it was stopped in its third pass.
