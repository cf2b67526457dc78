===========================================================
Runs 24 and 25: routing to the end, clock leaves, tag grid
===========================================================

Run 24 takes run 22's global route into detailed routing without a pass
limit, after taking the double-spacing rule off the bank gates' clock trees,
and goes through sign-off with the ECO stage's clock-buffer round. Four trials
on run 22's and run 24's databases judged the fixes for the last open
groups, and run 25 (below) takes them through the whole flow.

Run 24
======

Run 24 ran in run 22's clean clone. Its databases up to global routing are
run 22's (75f3a5f), and no input of those stages has changed since.
Detailed routing ran at 58f13da with
``make build/flow/12_detail_route.odb THREADS=12``, and the ECO stage,
fill, GDS, views and sign-off ran at c4e799a with ``make signoff THREADS=8
SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record``. In that clone ``signoff``'s lock group
found no lock to compare, so it did not run (N/A).

Detailed routing
----------------

The tree builder gives the root nets of every tree a rule of double spacing,
and the bank gates' small trees get it too. In run 23, 11 of the 15
violations that 8 passes left were at the east channel's mouth, where two
bank-gate clock roots with that rule met a data macro's read data.
``flow/detail_route.tcl`` now takes the rule off every net below a bank gate
(324 nets) before routing. The main tree and the unit gates' trees keep it.

.. list-table:: Router violations after each pass, runs 23 and 24
   :header-rows: 1

   * - Pass
     - Run 23 (14 threads)
     - Run 24 (12 threads)
     - Run 24 time (min:s)
   * - 1
     - 29,593
     - 25,642
     - 17:12
   * - 2
     - 6,214
     - 5,001
     - 20:52
   * - 3
     - 5,039
     - 3,556
     - 11:42
   * - 4
     - 358
     - 133
     - 5:46
   * - 5
     - 47
     - 3
     - 0:54
   * - 6
     - 16
     - 1
     - 0:04
   * - 7
     - 15
     - 1
     - 0:00
   * - 8
     - 15 (stopped)
     - 0
     - 0:28

The router ended by itself with no violation after 57 minutes, at a peak
of 28.0 GB. It laid 769,706 um of wire (M2 125,044, M3 243,432, M4 178,551,
M5 100,460, M6 113,289, M7 8,931) and 713,747 vias. Antenna check: no net.

ECO stage
---------

The ECO stage of c4e799a adds a round for clock buffers: where a miss has no
data cell left to swap, the clock buffer that drives the capturing register
(setup) or the launching one (hold) takes RVT, and the swap stays only where
the endpoint gains and neither worst slack falls.

.. code-block:: text

   ECO setup WNS slow before (ps)             -5.0
   ECO hold WNS fast before (ps)              -0.2
   ECO slew violations before                   25
   ECO slew swaps RVT to LVT                     3
   ECO slew violations after                     9
   ECO setup swaps RVT to LVT                   40
   ECO hold swaps LVT to RVT                     0
   ECO clock buffers to RVT, setup               8
   ECO clock buffers to RVT, hold                9
   ECO setup WNS slow after (ps)               2.6
   ECO hold WNS fast after (ps)                1.9

Sign-off
--------

``signoff run signoff/op_cache.toml -j 3 --record`` gave SIGNOFF FAIL with
20 groups passing. Routing, DRC, LVS and slack failed only on their pending
rows, which no longer had anything failing under them. Those rows are now
removed. IR, clocks and electrical stay open:

.. list-table:: Run 24 in ``signoff``
   :header-rows: 1

   * - Group
     - Result
   * - routing
     - no router violation, no short
   * - drc
     - no judged rule fails in the 87 windows of 435 that the deck drew;
       60,145 markers lie in the 16 rules that stock blocks break too
   * - lvs
     - no short or open; every database wire is in the GDS
   * - slack
     - setup +2.56 ps at SS (fetch buffer head pointer to a queue bank gate's
       enable), hold +1.87 ps at FF (the register port's snapshot to a scan
       input), in both modes; removal and recovery met
   * - clocks
     - port skew met (41.1 ps against 58.8 ps at SS); clock slew 105.33 ps at
       TT on 86 of 9,409 pins (queue credit registers); open
   * - electrical
     - 9 pins over the 320 ps slew limit at SS (worst 354.6 ps on an aligner
       register's scan input); open
   * - ir
     - VDD 2.948 % (20.6 mV at the first tag macro); VSS passes; open
   * - power
     - 58.76 mW for the full-load window at TT, with the kit's macro power

The project's checks on run 24's final database and netlist: ``make
check-final`` PASS (98.93 % of registers behind a gate, 6 unit gates within
15.3 um of the clk pin, 9,407 scan flops in 16 chains, SLVT 0 % of 55,221
cells), reset X PASS, scan shift PASS (16 chains), BIST on the netlist PASS
(000, 122 and 848), and power ratios FAIL on the hit stream only: full load
15.577 mW at TT, idle 13.2 %, hit stream 66.2 % against 50 %, data-macro
enables as one way's pair or none in 4,500, 600 and 271 cycles.

.. image:: images/run24_final.png
   :alt: Run 24, routed

Trials for the open groups
==========================

Each trial changes one thing on a copy of a run's database, measured as
stated. None of them is a make result; run 25 takes them through the flow.

Clock buffers in the ECO stage, on run 22's routed database
------------------------------------------------------------

``flow/eco.tcl`` of c4e799a on run 22's ``12_detail_route.odb``, on 2
threads (213 s): setup -4.3 to +2.3 ps after five clock buffers of the
queue's tree went to RVT, and hold -0.15 to +1.9 ps after five more on the
launching side. The replay (``flow/eco_apply.tcl``) applied all 228 swaps.

Scan flops for slew, on run 24's routed database
------------------------------------------------

Of the nine pins left over the slew limit in run 24, five lie on the net
of one aligner flop's output, which feeds four gates, and two are scan
inputs; the ECO stage left flops alone. With SDFH flops allowed to
take LVT for slew, ``flow/eco.tcl`` of f563f0e on run 24's database left no
pin over the limit, after 5 swaps, with setup +2.6 ps and hold +1.9 ps as
before.

Leaf buffers, on run 22's placement
-----------------------------------

``flow/cts.tcl`` up to its timing repair, on run 22's ``9_place.odb`` on 2
threads, then the slew at every register and gate clock pin on placement
estimates at SS:

.. list-table:: Clock pins over 60 ps at SS, placement estimate
   :header-rows: 1

   * - Variant
     - Leaf buffers added
     - Pins over 60 ps
     - Worst (ps)
     - Setup before repair (ps)
     - Hold before repair (ps)
   * - Tree as in run 22
     - 0
     - 249 of 9,576
     - 149.1
     - -279.40
     - -98.52
   * - Reach 20 um, span 20 um
     - 491
     - 0
     - 47.2
     - -284.03
     - -91.15
   * - Reach 30 um, span 25 um
     - 175
     - 1
     - 72.0
     - -283.84
     - -70.81

The cause: the tree builder halves each tree's sink region, and in run 22
one queue bank's 64 registers lay on both sides of a data macro, from x 147
to x 213 um. Its buffers stood at x 195 to 202 um, 40 to 65 um from the
registers at x 147 to 151 um that they drove. Run 25 takes a reach of
25 um and a span of 25 um.

A finer grid over the tag macros, on run 22's routed database
-------------------------------------------------------------

In run 22's IR map the first tag macro read 20.6 mV and the cells beside
it about 10.5 mV, so half the drop lies between the grid round the macro and
its pins. A tag macro is 8.4 um wide, so the core's M5 straps at a 5.4 um
pitch cross it once or twice a rail, and in the current map the M5 to M6 and
M6 to M7 vias over it carried 1.0 to 1.2 mA each. On a copy of
run 22's ``final.odb``, pdngen added M5 and M6 straps at a 1.08 um pitch
over the four tag macros, joined to the macros' M4 pins and to the core's M7
straps. ``signoff run --only ir`` on that copy, with the signal wires
unchanged, read VDD 1.83 % (12.8 mV) and VSS 1.39 % (9.7 mV), against
2.95 % and 1.81 %. It passes the limit of 2.4 %, in 1,608 s.

Run 25
======

Run 25 is a clean clone of the commit that adds the leaf buffers to
``flow/cts.tcl`` (reach and span 25 um, ``flow/backend.tcl``) and the tag
macros' grid to ``flow/pdn.tcl`` (straps in ``flow/settings.tcl``). It ran
``make build/flow/11_global_route.odb THREADS=3`` beside run 24's sign-off,
then ``make build/flow/12_detail_route.odb THREADS=14``, ``make
build/flow/final.gds views report-final THREADS=14`` and ``make signoff
THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``. The clone was moved to the
branch's later commits between stages, which were rebased onto main before
landing: each stage ran with the content of e2ec683's flow files for that
stage, and sign-off with the pending rows of 34f2d2f. The first ECO replay
stopped at the first swapped flop, whose name the database holds with
escaped brackets; it ran again after the fix in 903c7d5.

.. list-table:: Run 25 stages
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis to detailed placement (3 threads)
     - 799
     - as run 22: 44,536 cells, +19.56 ps at SS with ideal clocks
   * - Clock tree and repair (3 threads)
     - 2,870
     - 266 leaf buffers; -31.09 ps after repair (run 22: -29.08), hold
       +10.06 ps, 2,699 hold buffers (run 22: 2,395)
   * - Global route and repair (3 threads)
     - 1,580
     - no overflow, 27.12 % usage; -20.5 ps, hold +10.19 ps, 35 hold buffers
   * - Detailed route (14 threads)
     - 2,476
     - 25,517, 4,636, 3,859, 136, 8, 5, 5 and 0 violations after passes 1
       to 8 (40:17), 29.1 GB peak
   * - ECO, fill, GDS, views, final report (14 threads)
     - about 600
     - see below

.. code-block:: text

   ECO setup WNS slow before (ps)            -10.7
   ECO hold WNS fast before (ps)             -16.0
   ECO slew violations before                   19
   ECO slew swaps RVT to LVT                     5
   ECO slew violations after                     0
   ECO setup swaps RVT to LVT                  162
   ECO hold swaps LVT to RVT                     2
   ECO clock buffers to RVT, setup               2
   ECO clock buffers to RVT, hold                2
   ECO setup WNS slow after (ps)               9.0
   ECO hold WNS fast after (ps)              -12.1

``signoff`` gave SIGNOFF FAIL with 26 groups passing, lock included (it found the
lock this time). Clocks failed on port skew,
which had no pending row, and slack stayed open on hold. Port skew now has a
row.

.. list-table:: Run 25 in ``signoff``
   :header-rows: 1

   * - Group
     - Result
   * - routing, drc, lvs
     - no router violation; no judged rule fails in 87 of 435 windows (60,760
       stock markers in 17 rules); no short or open
   * - slack
     - setup +9.01 ps at SS; hold -14.5 ps at FF on 11 endpoints and -3.2 ps
       at TT on 2, in both modes; the five worst paths in its report start
       at input ports (``op_credit[0]`` to the queue's credit return register
       the worst, then ``redirect_valid``), as do all 7 failing endpoints of
       the ECO session; open
   * - clocks
     - clock slew 41.8 ps at TT, 0 of 9,409 pins over 60 ps; port skew
       86.7 ps against 58.8 ps at SS on 7 of 1,569 port registers (the
       queue's credit return registers); fails
   * - electrical
     - passes (no pin over the slew limit)
   * - ir
     - VDD 2.1993 % (15.4 mV at the first tag macro), VSS 1.1333 %; passes
   * - power
     - 59.27 mW for the full-load window at TT, with the kit's macro power

The cause of both misses is the leaf buffers. The queue's three credit
return registers are port registers spread along the south edge from x 110
to x 264 um, on one net of the main tree. Each got a leaf buffer of its own
at the end of the long wire, which put one more buffer on its clock: 80 ps
at FF on the worst, 87 ps after the port registers' mean at SS. The flow's
hold repair saw +34 ps on the worst input path on global-route parasitics,
but there the reference register's clock arrived 38 ps later than once
routed (384 against 346 ps at FF), so input paths miss after routing.
The ECO stage cannot mend them: the paths are hold buffers and gates that
are RVT already, and their launch is a port.

The project's checks on run 25's final database and netlist: ``make
check-final`` PASS (98.93 % of registers behind a gate, unit gates within
15.3 um of the clk pin, SLVT 0 % of 55,638 cells, 56.58 % utilization
before fill), reset X PASS, scan shift PASS (16 chains), BIST on the netlist
PASS (000, 122 and 848), power ratios FAIL on the hit stream only: full load
16.089 mW at TT (clock 5.178 mW, against 4.676 mW in run 24 without the
leaf buffers), idle 14.3 % (16.6 % at SS), hit stream 66.1 % against 50 %,
data-macro enables as one way's pair or none in 4,500, 600 and 271 cycles.

.. image:: images/run25_final.png
   :alt: Run 25, routed

Leaf buffers fed from the net above their tree buffer
-----------------------------------------------------

After run 25, ``flow/cts.tcl`` feeds each leaf buffer that sits below a tree
buffer from the net that feeds that tree buffer, so that its registers keep
their number of buffers from the root (delay-chain buffers keep theirs). The
probe of the trials above ran on run 25's ``9_place.odb`` on 3 threads, with
the register clock arrivals on placement estimates at SS:

.. list-table:: Leaf buffers on run 25's placement, placement estimate at SS
   :header-rows: 1

   * - Feed
     - Pins over 60 ps
     - Worst slew (ps)
     - Setup before repair (ps)
     - Hold before repair (ps)
     - Registers' median (ps)
     - Credit return registers (ps)
   * - Tree buffer's output (run 25)
     - 1
     - 72.0
     - -283.84
     - -70.81
     - 729.0
     - 767.2 to 773.6
   * - Net above the tree buffer
     - 0
     - 45.7
     - -272.34
     - -73.12
     - 729.7
     - 766.9 to 770.6

The new feed lowers the slew and moves the credit return registers at most
6.7 ps earlier on estimates. Routed, run 25 put them 87 ps after the port
registers' mean at SS, so this change alone is not shown to mend port skew
or the input hold. No routed run has it.
