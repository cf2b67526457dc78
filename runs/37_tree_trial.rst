==================================================================
Run 37: sized clock buffers and delay lines, routed (not released)
==================================================================

Run 35 took the tree stage with sized clock buffers and delay lines in place
of the balance chains to global routing, where the network above the bank
gates read 1.78 mW in full load against release 1.1's 2.44 mW on the same
estimate (``runs/33_power_recovery.rst``). Run 37 routes that tree stage to
the end, on the RTL of release 1.2, to give it routed figures.

The run
=======

A clean clone of main at 88b910e with ``flow/cts.tcl`` and
``flow/backend.tcl`` as at de1d963 (commit 0dcc412 on a side branch) ran
``make build/flow/11_global_route.odb THREADS=5`` beside run 36, and
``make report-final views THREADS=8`` once run 36's ECO stages had ended, so
that only one detailed routing ran at a time. The clone was advanced to
main's 8865ae9 report script afterwards (2c8a96f) for the hold-buffer report.
``signoff`` was not run on it, for the reasons below.

.. list-table:: Stages, run 36 against run 37
   :header-rows: 1

   * - Stage
     - Run 36 (release 1.1's tree stage)
     - Run 37 (sized buffers, delay lines)
   * - Tree stage
     - setup -2.54 ps, hold +9.99 ps, 1,242 hold buffers
     - setup -46.61 ps, hold +9.15 ps, 1,658 hold buffers (48.6 min on 5
       threads)
   * - Global route
     - 27.15 % usage, setup +14.8 ps, 17 hold buffers
     - 27.25 % usage after extra iterations, no overflow, setup -47.45 ps,
       hold +10.01 ps, 182 hold buffers (34.1 min on 5 threads)
   * - Detailed route
     - 0 violations after 5 passes
     - 0 violations after 5 passes (54.5 min on 8 threads, 26.7 GB)
   * - ECO stages
     - setup -12.1 to +11.2 ps, hold at FF -2.8 to +5.3 ps, 3 hold buffers
     - setup -7.4 to +17.8 ps (12 RVT to LVT swaps, 3 clock buffers to RVT
       for setup, 5 more swaps for slew), hold at FF +5.1 ps, no hold buffer
   * - Hold at SS, final report
     - +33.8 ps
     - **-9.4 ps** (TNS -30.1 ps), on four input-port paths

Routing recovered 40 ps of setup that the global-route estimate had put on
the delay lines. The worst path there ran from the aligner's registers,
clocked at 852 ps through the lookup unit's line, to ``register_awake``,
clocked at 612 ps through the free-running line. One BUFx2 of the lookup
line drove a 25.7 fF wire with a 210 ps slew on the estimate. The routed
extraction gives the lines less delay than the estimate, and that was not
traced further.

Hold at SS
==========

The final report gives hold at SS of -9.4 ps on ``scan_in[10]`` and
``op_credit[0]`` to ``op_credit[2]``, whose capture registers hang on a
port branch below the free-running delay line:

::

    595.5 ^ queue.bank[2].row[2].stored[73]$_DFF_P_/CLK   (budget reference, launch)
    687.4 v queue.credits.return_q[2]$_DFF_P_/D           data arrival
    449.0 ^ delayline_line0_1_11/Y (BUFx2_ASAP7_75t_R)    12 RVT cells from 162.7 ps
    684.2 ^ queue.credits.return_q[2]$_DFF_P_/CLK
     -9.3   slack (VIOLATED)

The lines are RVT BUFx2 cells and the trunk around them is LVT. The tree
stage sizes each line to its target at one corner, and at SS the RVT cells
slow more than the LVT trunk, so the capture register comes 89 ps after the
budget's reference at SS. Hold repair, the global-route repair and the ECO
stage judge hold at FF, where the same path meets by +5.1 ps, so nothing
repaired it. ``signoff`` judges hold at every corner and would fail. A line
built of the trunk's own flavour, or the ECO stage judging SS hold as well,
is the next change.

Hold buffers by class
=====================

``scripts/hold_buffer_report.tcl`` on the global-route database (placement
estimate) classes run 37's 1,840 hold buffers against run 36's 1,259 at the
same point.

.. list-table:: Hold buffers by class after global routing
   :header-rows: 1

   * - Class
     - Run 36
     - Run 37
     - Run 37, capture less launch at FF, mean (ps)
   * - Input ports
     - 1,162
     - 827
     - -3.5
   * - Scan paths
     - 55
     - 65
     - 13.5
   * - Macro pins
     - 0
     - 534
     - 32.0
   * - Between units
     - 18
     - 244
     - 53.6
   * - Rest
     - 24
     - 170
     - 22.7

The sized tree clocks the macros and the units further apart: the op store
spreads over 277 ps at SS (run 36: 170 ps) and the tag lookup over 200 ps
(145 ps), with 63.0 ps between the units' medians. The hold buffers of the
macro pins and between units are the cost of that spread.

Power
=====

``scripts/power_ratios`` on the final netlist with its SPEF gives the
figures below, against run 36's. It fails on the hit stream only, as on run
36, and the data macros keep the one-way rule in every cycle of the three
windows.

.. list-table:: Standard-cell power, run 36 against run 37 (mW)
   :header-rows: 1

   * - Window
     - Cells TT
     - Ratio TT
     - Cells SS
     - Ratio SS
     - Above bank gates TT
   * - Full load
     - 15.900 / 14.907
     - 1.000
     - 12.975 / 12.126
     - 1.000
     - 2.301 / 1.731
   * - Idle
     - 2.354 / 1.850
     - 0.148 / 0.124
     - 2.211 / 1.766
     - 0.170 / 0.146
     - 2.055 / 1.553
   * - Hit stream
     - 10.620 / 9.799
     - 0.668 / 0.657
     - 8.765 / 8.061
     - 0.676 / 0.665
     - 2.156 / 1.635

The delay lines take the balance chains from 0.819 to 0.352 mW in full load,
and the sized buffers take the leaves from 2.740 to 2.184 mW. The unit
trunks still take 0.937 mW (run 36: 1.045), so the network above the bank
gates stays above the 1.4 mW aimed at in every window, and idle stays above
12 % at TT (it meets 15 % at SS). The 1,840 hold buffers cost 0.329 mW in
full load, 0.108 mW of it at the macro pins (run 36: 0.182 mW for 1,262).

Not checked
===========

- ``signoff`` was not run, because the final report already misses hold at
  SS. Clock slew, port skew, IR and the bench on the netlist are not
  measured on run 37.
- The worst clock slew at any corner is 229.3 ps at the input of
  ``clkbuf_macro_0`` (run 36: 119.5 ps at ``clkbuf_0_bist.clk``), from
  ``scripts/clock_tree_report.tcl``. Whether the register pins stay within
  the 60 ps at TT was not checked.
- The hold-buffer stage copies the ECO database through with its date when it
  finds no miss, so ``make`` reran that stage in run 37's clone.

.. image:: images/run37_final.png
   :width: 100%
