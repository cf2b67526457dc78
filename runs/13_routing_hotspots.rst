=====================================================================
Runs 13 to 15: where detailed routing gets stuck, and the first GDS
=====================================================================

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

Run 14: SRAM clocks ahead of their registers, delay cells for hold
==================================================================

Run 14 took run 11's placement (same flow up to placement, copied into a
second clean clone) through the clock tree and global route with two
changes, both aimed at the west channel's hold buffers:

- Each SRAM clock aimed 100 ps ahead of its registers' median arrival, as
  the east pair already was (commit ``702d045``).
- Hold repair could use the kit's delay cells ``HB*xp67``, which the
  ``*xp*`` pattern of the cells not used bars elsewhere (commit ``b215ca4``).

The clock tree ran on 4 threads in 1,534 s. No tree net within the 40 um
feed distance of the west pair arrived earlier than before, so their clocks
moved little (564, 519, 473 and 506 ps against 565, 519, 559 and 538 ps),
and the tag register files stayed at 531 to 666 ps. The delay cells did
cut the hold buffers: hold repair found 3,635 endpoints (3,777 in run 11)
and inserted 1,862 buffers, against 4,569 in run 11, for +20.5 ps of
setup and +8.8 ps of hold.

Global routing then stopped the stage: 594 overflow after 5 congestion
iterations, against 13 in run 11 from the same placement.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              806798        270533           33.53%             6 /  0 / 178
   M6              859730        253855           29.53%             6 /  0 / 352
   Total          5187692       1417595           27.33%            18 / 12 / 594
   [ERROR FLW-0051] global route left 594 overflow, limit 200

The overflow is horizontal, on M4 and M6 over and beside the data macros
next to both channels (415 gcells; most in the 20 um squares at x = 160 to
200 um and x = 100 to 120 um, y = 40 to 120 um), on nets that carry the
macros' read data across to the other pair. Why the same placement with
fewer hold buffers overflowed 45 times more was not found in this session.
Both changes were backed out (commit ``1096425``), so the flow is again
run 11's up to global routing, and run 11's ``11_global_route.odb`` stands
for the full pass below.

Run 15: one routing pass to GDS and sign-off
============================================

Run 15 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in run 11's
clean clone, pulled to each flow commit below as it landed. Its databases up
to ``11_global_route.odb`` are run 11's (flow of ``339805c``; the flow files
up to global routing changed since only in comments and in the routing
stage's split, which repeats the same commands). Detailed routing ran its
first pass only (``ROUTE_END_ITERATION`` = 0, commit ``0201418``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52185.
   [INFO DRT-0267] cpu time = 09:29:37, elapsed time = 00:47:46, memory = 24044.58 (MB), peak = 27251.36 (MB)
   Total wire length = 857128 um.

The router counts 52,185 violations; its report
(``reports/route_drc.rpt``) lists 41,651, the figure in
``reports/route_summary.rpt``. The fill stage first stopped on
``DPL-0050`` (no filler for the LVT implant), since the filler list held
only RVT fillers; with fillers of both threshold voltages (commit
``823fc0c``) it placed 470,154 fillers from the saved detailed-route
database. The final report first stopped on the wire-length sum and ran
again without it (commit ``abce7e0``).

Timing of the routed block, extracted with the kit's rules and read for each
corner (``reports/final_summary.rpt``):

.. list-table:: Run 15, routed, first routing pass only
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - slow
     - -68.7
     - -28,691.8
     - +13.8
     - 0.0
   * - fast
     - +322.2
     - 0.0
     - -14.0
     - -55.0

The clock reaches the registers and macros at 498 to 656 ps at the slow
corner (mean 575, spread 158 ps) and 292 to 398 ps at the fast one. The
worst setup path runs from the aligner to the queue with 188 and 172 ps in
two long wires. ``reports/final_electrical.rpt`` lists max-slew misses up to
89 ps over the 320 ps limit on such wires.

``signoff run signoff/op_cache.toml -j 14 --record`` then ran every group in
both modes at the slow, typical and fast corners with extracted parasitics,
in 2,140 s. There was no ``signoff/pending`` yet, so the verdict is FAIL:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 788 s
   FAIL  electrical   7 of 13 items passed, 828 s
   FAIL  slack        36 of 45 items passed, 847 s
   FAIL  ir           0 of 2 items passed, 1301 s
   FAIL  drc          3 of 21 items passed, 1559 s
   FAIL  rtl          4 of 6 items passed, 1932 s
   FAIL  routing      4 of 44 items passed, 2089 s
   FAIL  clocks       13 of 16 items passed, 2139 s
   SIGNOFF FAIL op_cache (not signed off): 19 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Passing: design, bench, coverage, mutants, gatesim, size, equiv, structure,
crossings, placement, macros, grid, power, parasitics, corners, constrained,
exceptions, sdc and goals. ``lock`` was not applicable in the clone, which
has no lock folder beside it. Each failing item has a row in
``signoff/pending`` with its figure; the main ones:

- slack: setup -68.7 ps at SS (1,292 endpoints); hold -14.0 ps at FF in
  ``func``, -36.0 ps from ``scan_in[11]`` in ``shift``; removal -28 ps from
  ``rst_n`` to the reset synchronizer in ``shift``.
- routing and lvs: 7,703 shorts between nets (routing) and 1,420 in the
  layout's connectivity (lvs), from the single routing pass.
- drc: 18 rules fail in the 87 windows drawn, at the channel mouths.
- ir: 7.43 % on VSS and 3.79 % on VDD against 2.4 %, with 30 VSS and 54 VDD
  bump source points.
- clocks: port skew 58.97 ps against 58.83 ps at SS; clock slew 86.4 ps
  against 60 ps at TT on 12 pins.
- electrical: 228 pins over the slew limit at SS.
- rtl: 2,265 of 9,407 registers not shown equal to the RTL, and 8 tag-macro
  data inputs; not yet explained.

``runs/signoff.csv`` holds the 22 figures that this run recorded.

The project's checks ran on the final database and netlist beside the
sign-off run, and again inside ``make signoff`` after it, with the same
results: ``make check-final`` passed every item (outline, macros,
pins, layers, 9,369 scan flops on 16 chains, 99.57 % gated, two gate
levels), ``make reset-xcheck`` passed, ``make scan-shift-sim`` passed
on the 16 chains of ``final.v``, and ``make bist-netlist-sim`` passed its
three cases. ``scripts/power_ratios`` with ``--spef`` failed: each netlist
dump records ``clk`` once, so the full-load window held 0 cycles, and
``make signoff`` ends with exit status 1.
