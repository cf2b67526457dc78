===========================================================
Runs 33 to 35: clock and hold-buffer power after release 1.1
===========================================================

Release 1.1 (run 29) stands at 14.7 % of full load in idle at TT and 16.9 %
at SS, and almost all of idle is the clock network above the bank gates. The
routed block also carries 2,534 hold buffers. These runs measure both by
level and by class on run 29's block, and then change the tree stage to cut
them, with the RTL at its freeze (428b984) and the bench as locked.

Run 33: release 1.1 rebuilt and measured
========================================

A clone of main at 223f0de, whose flow inputs are those of run 29 (1caac1f),
ran ``make report-final THREADS=10``. Its final summary gives run 29's
figures: setup at SS +10.1 ps, hold at FF +2.0 ps, global-route usage
27.35 % with no overflow, 0 detailed-route violations, and the same two
hold buffers from the ECO stage. ``scripts/power_ratios`` on its final
netlist with its SPEF gives run 29's powers to the digit: 16.106, 2.363 and
10.762 mW at TT in full load, idle and the hit stream (ratios 0.147 and
0.668), and 13.141, 2.222 and 8.880 mW at SS (0.169 and 0.676). Detailed
routing took 97.5 min, against 45 in run 29, since trials shared the cores.

Clock power by level
--------------------

``scripts/power_ratios`` now splits the clock cells by level, from each
clock port down: the root trunk ahead of the unit gates, the unit gates, the
unit trunks between a unit gate and its bank gates, the balance chains that
the tree builder inserts above the bank gates (``delaybuf_*``), the
free-running trunk (clk buffers that lead to no unit gate), the bank gates
and the leaves below them. Each cell's power includes its output net.

.. list-table:: Clock network by level, run 33 (run 29's block), mW
   :header-rows: 1

   * - Level
     - Cells
     - Full load TT
     - Idle TT
     - Hit stream TT
     - Full load SS
     - Idle SS
     - Hit stream SS
   * - Root trunk
     - 8
     - 0.063
     - 0.063
     - 0.063
     - 0.051
     - 0.051
     - 0.051
   * - Unit gates
     - 6
     - 0.030
     - 0.021
     - 0.023
     - 0.024
     - 0.017
     - 0.019
   * - Unit trunks
     - 136
     - 1.008
     - 0.821
     - 0.937
     - 0.813
     - 0.664
     - 0.757
   * - Balance chains
     - 113
     - 0.842
     - 0.784
     - 0.789
     - 0.686
     - 0.640
     - 0.644
   * - Free-running trunk
     - 51
     - 0.376
     - 0.376
     - 0.376
     - 0.305
     - 0.305
     - 0.305
   * - **Above the bank gates**
     - 314
     - **2.319**
     - **2.065**
     - **2.189**
     - 1.880
     - 1.677
     - 1.775
   * - Bank gates
     - 159
     - 0.087
     - 0.035
     - 0.077
     - 0.069
     - 0.029
     - 0.061
   * - Leaves
     - 2,384
     - 2.783
     - 0.012
     - 1.588
     - 2.349
     - 0.137
     - 1.395
   * - hclk network
     - 23
     - 0.036
     - 0.036
     - 0.036
     - 0.030
     - 0.030
     - 0.030

Above the bank gates the network costs 2.07 to 2.32 mW at TT in the three
windows; the 2.16 mW of run 25's record counted the same cells by unit. The
balance chains take 0.78 to 0.84 mW of it: 113 buffers, all the tree's
largest (BUFx12, LVT). The trunk's buffers are the same cell, though most of
them drive a few fF. In idle the leaves take 0.012 mW, so idle is the trunk.

The extension was seen to fail on bad inputs: a netlist whose unit gates
were renamed stops it with "no clock gate named \*_gate.gate sits on the clk
trunk", and a hold-class file that names a cell not in the netlist stops it
at that line.

Hold buffers by class
---------------------

``scripts/hold_buffer_report.tcl`` takes each chain of hold buffers (hold*
from the repairs at the tree stage and at global route, eco_hold_* from the
ECO stage), finds the worst hold path at FF through its first load pin, and
classes it by that path. The arrival difference is the capture register's
clock arrival less the launch register's, at FF; for an input port the
launch is the budget's reference, the mean clock arrival (367.4 ps at FF).
The script was seen to fail on a database without hold buffers (run 29's
``9_place.odb``: FLW-0132).

.. list-table:: Hold buffers by class on run 33's final database
   :header-rows: 1

   * - Class
     - Buffers
     - Chains
     - Capture less launch at FF, min / mean / max (ps)
     - Power full load / idle / hit stream at TT (mW)
   * - Input ports
     - 1,591
     - 622
     - -31.1 / 2.1 / 10.0
     - 0.228 / 0.002 / 0.236
   * - Scan paths
     - 85
     - 60
     - -8.1 / 11.6 / 45.8
     - 0.005 / 0.000 / 0.001
   * - Macro pins
     - 0
     - 0
     - -
     - -
   * - Between units
     - 24
     - 17
     - 4.3 / 29.6 / 48.5
     - 0.000 / 0.000 / 0.001
   * - Rest (inside one unit)
     - 834
     - 693
     - -5.5 / 40.4 / 59.9
     - 0.125 / 0.000 / 0.000
   * - All
     - 2,534
     - 1,393
     -
     - 0.358 / 0.002 / 0.238

At the tree stage (run 29's ``10_cts.odb``, placement estimate) the same
classes hold 1,589, 63, 0, 10 and 692 of the 2,354 buffers.

- The input-port buffers do not repair skew: the capture registers sit
  2.1 ps after the reference on average. They repair the budgets' minimum
  input delay of 0 against the uncertainty (8 ps), the hold time and the
  flow's 10 ps margin, at about 2.6 buffers an input bit. They switch with
  the fetch data, so they cost 0.23 mW in full load and the hit stream. The
  cause is the arrival of the input registers, which the budget counts from
  the mean of all registers: clocked about 25 ps ahead of the mean they
  would need none.
- The scan-path buffers are few (85): the chains were already stitched by
  clock net before the tree.
- The rest are paths inside one unit whose capture register is clocked 40 ps
  after its launch register on average, between the tree's branches.

Tree-stage trials on run 29's placement
=======================================

``scripts/clock_tree_report.tcl`` gives the clock network by level with
OpenSTA's power at TT, every clock net at the clock's activity (every gate
open), on the placement estimate with clock wires at M5. Above the bank
gates this reads 2.42 mW on run 29's tree-stage database, 1.05 times the
routed full-load figure.

.. list-table:: Tree-stage estimate above the bank gates, TT
   :header-rows: 1

   * - Tree
     - Above bank gates (mW)
     - Insertion median at SS (ps)
     - Skew between unit medians (ps)
   * - Run 29's tree stage
     - 2.423
     - 680.4
     - 44.5
   * - Chains turned into lines of BUFx2 (RVT)
     - 2.124
     - 689.1
     - 49.2
   * - and every BUFx12 above the bank gates as BUFx6f
     - 1.618
     - 653.0
     - 56.5
   * - and every BUFx12 above the bank gates as BUFx4
     - 1.391
     - 786.3
     - 59.4

The delay lines keep each chain's last buffer, and its first where the two
stand over 15 um apart, and put the rest of its delay into a compact line of
BUFx2 (RVT) cells, whose count is set from each line's measured error in
three passes. 95 chain buffers became 57 cells, within -5 to +34 ps of the
chains' delays. Most of the trunk's power is its buffers' internal power
(1.14 of 2.12 mW after the lines); the switching power of its wires and pins
is about 0.98 mW whatever the buffer. BUFx4 would reach the target but
slows the tree by 100 ps and gives 220 ps of clock slew on the estimate, so
the stage sizes each buffer instead: BUFx6f (LVT) unless its output slew at
SS would pass 45 ps.

Run 34: the tree stage with input-register groups (stopped)
===========================================================

Main at 6fe4e34 (``make signoff THREADS=10`` in a clean clone) added three
steps to the tree stage: buffer sizes (1,515 of 1,661 clock buffers on clk
took BUFx6f, 146 kept BUFx12), delay lines (22 chains of 107 buffers became
47 cells, worst error 36.4 ps), and input-register groups, which fed each
clock net that drives registers reached from data inputs from a net one or
more levels earlier, aimed at the mean clock arrival less 35 ps. The groups
did not reach their target: 154 nets, 6 of them split, and the fetch buffer's
146 groups ended 172 to 237 ps after it (180 ps at the median), fed from
the highest net below their bank gate. Their second pass measured one group
631 ps off. The cause was not found in the time left; the run was stopped at
the tree stage, and the step is left out (``clock_input_lead`` empty) until
it is understood.

Run 35: sized clock buffers and delay lines, compared at global route
=====================================================================

Main at de1d963 ran ``make signoff THREADS=10 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record`` in a clean clone, with the buffer sizes and delay
lines of run 34 and without the input-register groups. Its tree stage gave
the same sizes and lines as run 34's (1,515 of 1,661 buffers on clk as
BUFx6f; 22 chains of 107 buffers as 47 cells), worst setup -35.5 ps and hold
+7.9 ps at the end of the stage, and 2,690 hold buffers (run 33: -36.8 ps,
+10.0 ps, 2,354). Global routing reached no overflow at 27.28 % usage
(27.35 %), setup -29.3 ps and hold +9.6 ps after its repairs (run 33: -23.1
and +10.0), with 73 more hold buffers (178). Detailed routing was still
running when this record was written, so nothing below is from a routed
block.

Both global-route databases were measured alike: ``scripts/write_estimate.tcl``
wrote each one's netlist and global-route parasitic estimate, and
``scripts/power_ratios`` ran on them with ``--spef``. On run 33 this method
reads 1.04 to 1.05 times the routed figures (16.177 against 16.106 mW in
full load, 2.440 against 2.319 mW above the bank gates).

.. list-table:: Standard-cell power at global route, estimate, mW
   :header-rows: 1

   * - Window
     - Run 33 TT
     - Run 35 TT
     - Run 33 SS
     - Run 35 SS
   * - Full load
     - 16.177
     - 15.011
     - 13.199
     - 12.207
   * - Idle
     - 2.471 (0.153)
     - 1.895 (0.126)
     - 2.311 (0.175)
     - 1.802 (0.148)
   * - Hit stream
     - 10.745 (0.664)
     - 9.711 (0.647)
     - 8.867 (0.672)
     - 7.988 (0.654)
   * - Clock network above the bank gates, full load / idle / hit stream
     - 2.440 / 2.172 / 2.303
     - 1.784 / 1.600 / 1.687
     - 1.978 / 1.764 / 1.868
     - 1.438 / 1.292 / 1.361
   * - Balance chains or delay lines, full load
     - 0.891
     - 0.354
     - 0.727
     - 0.285
   * - Leaves, full load / hit stream
     - 2.824 / 1.588
     - 2.250 / 1.242
     - 2.383 / 1.396
     - 1.869 / 1.067

The ratio to full load is in brackets. Registers and logic are within
0.07 mW of run 33's in every window; the change is in the clock network. The
trunk's 0.66 mW saving at TT misses the 1.4 mW target by about 0.3 mW (the
routed figure would be about 1.70 mW by run 33's factor): the unit trunks
still take 0.95 mW, since 146 buffers keep BUFx12 for their slew and the
trunk's wire and pin switching stays.

.. list-table:: Hold buffers by class at global route (run 35, its estimate)
   :header-rows: 1

   * - Class
     - Buffers
     - Chains
     - Capture less launch at FF, min / mean / max (ps)
   * - Input ports
     - 947
     - 601
     - -43.4 / 7.8 / 19.7
   * - Scan paths
     - 78
     - 46
     - -0.1 / 13.8 / 57.0
   * - Between units
     - 30
     - 22
     - 11.7 / 41.8 / 73.5
   * - Rest (inside one unit)
     - 1,708
     - 1,189
     - 12.3 / 59.7 / 95.1
   * - All
     - 2,763
     - 1,859
     -

The sized tree spreads each unit's branches further apart (inside-unit
skew 59.7 ps on average at FF, against 40.4 ps on run 33's routed block),
and repair adds 874 buffers there while the input ports take 644 fewer.
The hold-buffer target (at most half of run 29's 2,534) is missed by more
than before; it needs the branches of each unit matched where they exchange
data, and the input-register groups of run 34 working.
