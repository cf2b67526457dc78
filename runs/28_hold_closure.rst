===============================================
Runs 28 and 29: hold closed on the routed block
===============================================

Run 27 reached SIGNOFF OPEN with hold as its only open item: -2.47 ps at FF on
the scan input of ``queue.control.head_pc[29]`` and on the two credit return
inputs, and -0.32 ps at TT on ``op_credit[1]``. Its hold-buffer ECO stage had
mended them on estimates, but its routing did not end clean. Run 28 closes
hold in the ECO stages.

Why global-route repair missed them
===================================

Global routing repairs hold to a 10 ps margin on its own parasitic
estimates. A probe session on run 27's ``11_global_route.odb`` read the three
endpoints at FF against what ``signoff`` read on the routed block:

.. list-table:: Hold at FF, run 27 (ps)
   :header-rows: 1

   * - Endpoint
     - Global-route estimate
     - ``signoff``
     - Launch and capture clock, estimate
     - Launch and capture clock, ``signoff``
   * - ``queue.control.head_pc[29]`` scan input, from
       ``op_store.aligner.remaining[3][1]``
     - +12.1
     - -2.5
     - 370.1 and 433.1
     - 330.8 and 403.9
   * - ``queue.credits.return_q[1]``, from ``op_credit[1]``
     - +35.1
     - -1.9
     - 386.2 (reference register) and 398.2
     - 344.0 (reference register) and 389.5

Two causes stand out.

- The routed tree is faster than its estimate, and by more on wire-heavy
  branches than on chains of buffers: the aligner's launching register came
  39 ps earlier once routed, the queue's capturing register 29 ps, and the
  credit registers at the end of their 16 delay buffers and 4 repeaters only
  9 ps. Paths that start on a wire-heavy branch and end on a buffer chain lose
  hold by the difference.
- The port budgets count from the register nearest the tree's mean arrival
  (``at_mean_arrival`` in ``constraints/func.sdc``), and that register is
  chosen when the constraints are read. Every stage after the tree reads them
  before any parasitics, so the choice rests on cell delays alone. At global
  route the flow's reference register came 18 ps before the estimated mean
  at FF (386.2 against 404.6 ps); read after the estimate, the credit input
  read +26.1 ps instead of +35.1. In the ECO stage, with the extraction loaded
  after the constraints, the credit inputs read +0.7 and +0.9 ps where
  ``signoff`` read -1.9 and -1.7 ps, so the hold-buffer stage saw them as met
  by its own measure.

A larger global-route margin would cover the first cause only at a cost: on
the same estimate 4,197 endpoints meet hold by less than 25 ps and 1,133 by
less than 20 ps, against the 3 that miss once routed. Hold is therefore left
to the ECO stages, which read the routed block's extraction.

Fix
===

- ``flow/eco_common.tcl`` opens the routed block for both ECO stages with the
  extraction read first and the constraints after it, so that the reference
  register is chosen as ``signoff`` chooses it. Each stage logs the register
  chosen (FLW-67).
- ``flow/eco.tcl``: where the launching register's own clock buffer is RVT
  already, or its swap does not serve, the clock-buffer swap walks up the
  tree through clock gates, up to four buffers, each judged on the whole
  block as before. For the ``head_pc[29]`` scan input it took the leaf
  buffer, the buffer above it and, through the lookup clock gate, the delay
  buffer above that to RVT: -4.86 to -2.47, -0.39 and +2.04 ps.

Trial on run 27's routed database
=================================

Both ECO stages of 0d25eba ran on a copy of run 27's
``12_detail_route.odb`` (8 threads), then fill, final and
``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO swaps
     - setup -12.2 to +10.4 ps (27 swaps, 2 clock buffers); hold -4.9 to
       -2.3 ps with 12 clock buffers to RVT, the credit return inputs left
   * - Hold buffers
     - 2, at the credit return registers (-1.4 and -1.1 ps to +9.6 and
       +9.8 ps on estimates); the router stopped on DRT-1231 at
       ``op_store.aligner.ops[3][4]``'s scan enable as in run 27, and after
       that net was rerouted the second attempt ended with 18 and then 0
       violations (33 min, 28.4 GB); hold at FF +2.0 ps, setup at SS +10.1 ps
   * - ``signoff`` slack
     - 45 of 47 items pass: setup +10.08 ps, hold +2.05 ps; the two that
       fail are the hold rows of ``signoff/pending``, under which nothing
       failed any more, so they were removed

The router's stop at the same scan-enable pin, which no buffer touches, in
both runs points to a pin-access fault of the incremental router rather
than to the buffers; rerouting that net has served twice. The cause is not
known.

Run 28
======

A clean clone of main at 387b8b6 ran ``make`` to global routing on 10
threads; the clone was then advanced to 0d25eba (the ECO stages) and 1caac1f
(``signoff/pending`` without the hold rows), which change no file that the
stages to global routing read, and ``make signoff THREADS=10 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record`` ran from detailed routing onwards. Synthesis to global
routing took 57 min and gave the same tree-stage and global-route summaries as
run 27; the rest took 1 h 39 min.

.. list-table:: Run 28
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - -36.78 ps after repair, 2,354 hold buffers (as run 27)
   * - Global route
     - no overflow, 27.35 % usage, 178 hold buffers (as run 27)
   * - Detailed route
     - 25,134, 4,886, 3,551, 78, 6, 6 and 0 violations after passes 1 to
       7 (40 min, 27.1 GB)
   * - ECO swaps
     - as the trial: setup -12.2 to +10.4 ps, hold -4.9 to -2.3 ps
   * - Hold buffers
     - as the trial: 2 buffers, DRT-1231 at the same pin, then 18 and 0
       violations (21 min, 28.8 GB); hold at FF +2.0 ps, setup at SS
       +10.1 ps
   * - ``signoff``
     - **SIGNOFF PASS**, 28 groups pass. Setup +10.08 ps (SS), hold
       +2.05 ps (FF, the ``head_pc[29]`` scan input; then +2.8 ps on
       ``fetch_pc[9]`` into the fetch buffer), +8.08 ps (TT) and +13.91 ps
       (SS); port skew 35.4, 28.1 and 24.4 ps at SS, TT and FF against
       58.8 ps; clock slew 39.5 ps; IR VDD 2.1997 % and VSS 1.1733 %;
       routing, DRC, LVS, rtl and the rest pass
   * - ``make check-final``, reset X, scan shift, BIST netlist
     - pass (16 chains; BIST_FAIL 000, 122 and 848 as planted)
   * - ``scripts/power_ratios``
     - fails on the hit stream only: 66.8 % of full load at TT (10.762 of
       16.106 mW), 67.6 % at SS; idle 14.7 % at TT (16.9 % at SS, judged
       at TT only); data-macro enables pass in all three windows

``make compare-views`` was not run on run 28.

Hold meets by 2.05 ps at FF, less than the 5 ps aimed at for the margin of
a top-level extraction; the integration notes give the block's hold as
measured.

.. image:: images/run28_final.png
   :alt: Run 28, routed

Run 29: one ``make signoff`` from a clean clone
===============================================

Run 29 repeats run 28 as one command in a new clone of main at 1caac1f:
``make signoff THREADS=10 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``, then
``make compare-views THREADS=4``. It took 2 h 35 min to the end of
``signoff`` and 12 min more for the project's checks.

.. list-table:: Run 29 stage times on 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis to detailed placement
     - 7.3 min
     - 1.8 GB
   * - Clock tree
     - 24.5 min
     - 1.8 GB
   * - Global route
     - 10.6 min
     - 2.8 GB
   * - Detailed route
     - 45.0 min
     - 27.6 GB
   * - ECO swaps (choice and replay)
     - 2.1 min
     - 2.1 GB
   * - Hold buffers
     - 25.8 min
     - 29.0 GB
   * - Fill, final, views and reports
     - 8.4 min
     - 2.8 GB
   * - ``signoff`` (4 jobs)
     - 31.7 min
     -
   * - ``make check-final`` and ``make checks``
     - 12 min
     -

Every stage gave run 28's figures: the tree stage -36.78 ps with 2,354 hold
buffers, global routing with no overflow at 27.35 % usage, the router's
25,134, 4,886, 3,551, 78, 6, 6 and 0 violations, the same ECO summary, and
the same two hold buffers routed clean in two attempts. The layout picture
is the same to the pixel, and ``runs/signoff.csv`` the same to the digit.

- ``signoff``: **SIGNOFF PASS**, 27 groups pass. The lock group was not
  applicable in the clone, which has no locked copy beside it to compare;
  ``signoff run signoff/op_cache.toml --only lock`` in the working checkout
  passes (2 of 2 items). Setup +10.08 ps at SS
  (``fetch_buffer.head[0]`` to a clock gate's enable), hold +2.05 ps at FF
  (``op_store.aligner.remaining[3][1]`` to ``queue.control.head_pc[29]``'s
  scan input), +8.08 ps at TT and +13.91 ps at SS (``fetch_pc[9]`` to
  ``fetch_buffer.pc[2][8]``) in both modes; port skew 35.4, 28.1 and
  24.4 ps at SS, TT and FF against 58.8 ps, 0 of 1,569 port registers over;
  clock slew 39.5 ps; IR VDD 2.1997 % at the first tag macro and VSS
  1.1733 %; DRC: 60,885 markers in 17 rules that stock blocks also break,
  which ``signoff`` does not judge, and none in a judged rule. One mutant of
  the default draw survives, control mutant 92, as listed in the README.
- ``make check-final``: every item passes; 0.00 % SLVT of 55,530 cells,
  98.93 % of registers behind a clock gate, farthest unit gate 15.3 um from
  the ``clk`` pin, 9,407 scan flops in 16 chains.
- Reset X check, scan shift simulation (16 chains) and BIST netlist
  simulation (BIST_FAIL 000, 122 and 848 as planted) pass.
- ``scripts/power_ratios`` fails on the hit stream only, as in run 28.

.. list-table:: ``scripts/power_ratios``, run 29, standard cells at TT (mW)
   :header-rows: 1

   * - Window
     - Clock
     - Registers
     - Logic
     - Cells
     - Ratio
     - Cells at SS
     - Ratio at SS
   * - Full load
     - 5.225
     - 3.537
     - 7.345
     - 16.106
     - 1.000
     - 13.141
     - 1.000
   * - Idle
     - 2.148
     - 0.197
     - 0.018
     - 2.363
     - 0.147 (limit 0.15)
     - 2.222
     - 0.169
   * - Hit stream
     - 3.889
     - 2.175
     - 4.698
     - 10.762
     - 0.668 (limit 0.50)
     - 8.880
     - 0.676

By unit, the op store takes 3.684 mW of the hit stream, the queue 3.235 mW,
the fetch buffer 1.364 mW and the decoder 0.011 mW. The data macros are
enabled as one way's pair or not at all in every cycle of the three windows
(full load: two in 2,250 and none in 2,250 of 4,500 cycles; hit stream: two
in 188 and none in 83 of 271).

``make compare-views`` passes in 125 s on 4 threads: flat timing without
the derates and the Liberty models agree within 2.0 ps on the latest output
at every corner, and all 805 LEF pins match the pin order.

The flow's own ``final_summary.rpt`` read hold at FF -2.6 ps on this
database, against +2.0 ps in the ECO stage and +2.05 ps in ``signoff``,
because ``flow/report_final.tcl`` still read the constraints before the
extraction, so the port budgets counted from another register. The report
now opens the block as the ECO stages do. Rerun on run 29's database, it
reads hold at FF +2.0 ps on the same scan input and setup at SS +10.1 ps,
as ``signoff`` does.

With the report fix (0060b48) and the documents of 4a943d2, the clone was
advanced and ``make signoff THREADS=10 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``
ran again on run 29's database, which make left in place. Only the final
report and the steps after it ran again: the report read setup at SS
+10.1 ps and hold at FF +2.0 ps, ``signoff`` gave SIGNOFF PASS with 27 groups
and the same ``runs/signoff.csv``, and the project's checks gave the same
results, with the power ratios failing on the hit stream only.
