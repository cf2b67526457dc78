=================================================
Run 38: hold judged at both corners, release 1.3
=================================================

Run 37 routed the tree stage with sized clock buffers and delay lines to the
end, and its final report missed hold at SS by 9.4 ps on four input-port
paths (``runs/37_tree_trial.rst``). The delay lines are RVT BUFx2 cells in an
LVT trunk, so they slow more at SS than the trunk does, and every repair
stage judged hold at FF only, where the same paths met by 5.1 ps.

Commit 8bdf79d makes the hold-buffer ECO stage (``flow/eco_hold.tcl``) judge
each endpoint at both corners, as ``signoff`` does. An endpoint under the
1.0 ps target at SS or at FF gets buffers, and a buffer stays only if the
worse of the two slacks improves and setup at SS stays at its target.
Commit 36f378c takes ``flow/cts.tcl`` and ``flow/backend.tcl`` as at
de1d963, the tree stage that run 37 used, into main.

The run
=======

Run 37's database is a clean clone at 88b910e with the tree stage of de1d963,
built with ``THREADS=5`` to global routing and ``THREADS=8`` after it. Its
stages up to the swap stage (``12_eco.odb``) were copied into a clone at
36f378c, whose flow inputs for those stages have the same content, and that
clone ran ``make signoff THREADS=8 SIGNOFF_JOBS=6`` from the hold-buffer
stage on. ``signoff --record`` was then run on the same database for
``runs/signoff.csv``. A clean clone at 36f378c running the whole flow with
``THREADS=8`` is run 39, below.

The hold-buffer stage found the four misses in the mode with ``scan_en``
free and put one BUFx2 RVT at each endpoint. The router took them in one
attempt with no violation.

::

    ECO hold before, func (ps)   setup slow  17.8  fast 269.2  hold slow  -9.4  fast  5.1
    ECO hold buffers                   4
    ECO hold detailed route violations 0
    ECO hold after, func (ps)    setup slow  18.0  fast 269.1  hold slow   8.4  fast  6.8

    eco_hold_16729  op_store.fill.slot_end[2][2]$_DFF_P_/SI   -9.4 -> 14.8
    eco_hold_16730  queue.credits.return_q[2]$_DFF_P_/D       -9.3 -> 14.9
    eco_hold_16731  queue.credits.return_q[0]$_DFF_P_/D       -8.5 -> 15.9
    eco_hold_16732  queue.credits.return_q[1]$_DFF_P_/D       -2.9 -> 21.3

Results
=======

``signoff`` gives **SIGNOFF PASS** with 29 groups passing, lock included
(``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` are not
applicable). ``make check-final``, the reset X check, scan shift on 16
chains, the BIST netlist simulation (3 cases) and ``make compare-views``
pass. ``scripts/power_ratios`` fails on the hit stream only, and the data
macros keep the one-way rule in every cycle of the three windows.

.. list-table:: Run 36 (release 1.2) against run 38
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 38
   * - Setup at SS (``signoff``)
     - +11.18 ps
     - +18.02 ps (``fetch_buffer.head[1]`` to a clock gate's enable)
   * - Hold at FF, SS, TT (``signoff``)
     - +5.29, +33.18, +17.40 ps
     - +6.08 (``fetch_data[0]``), +8.37, +13.68 ps
   * - Port skew at SS, TT, FF against 58.8 ps
     - 51.1, 36.2, 28.9 ps
     - 36.9, 44.2, 50.8 ps
   * - Clock slew at TT, register pins
     - 33.0 ps
     - 38.2 ps
   * - Static IR drop, VDD and VSS
     - 2.2586 %, 0.8569 %
     - 2.2569 %, 0.8564 %
   * - Cells routed with taps
     - 54,170
     - 54,887
   * - Hold buffers
     - 1,262
     - 1,844
   * - Standard-cell power TT, full load / idle / hit stream
     - 15.900 / 2.354 / 10.620 mW
     - 14.907 / 1.850 / 9.799 mW
   * - Ratios TT, idle and hit stream
     - 0.148, 0.668
     - 0.124, 0.657
   * - Standard-cell power SS, full load / idle / hit stream
     - 12.975 / 2.211 / 8.765 mW
     - 12.126 / 1.766 / 8.061 mW
   * - Above the bank gates TT, full load / idle / hit stream
     - 2.301 / 2.055 / 2.156 mW
     - 1.731 / 1.553 / 1.635 mW
   * - ``signoff`` power, full-load window at TT
     - 59.69 mW
     - 58.69 mW

The four buffers move none of the power figures at the third decimal, so
run 38 reads as run 37 in every window. By class, the 1,844 hold buffers are
831 at input ports, 65 on scan paths, 534 at macro pins, 244 between units
and 170 in the rest (``scripts/hold_buffer_report.tcl``). They cost 0.329 mW
in full load at TT, against 0.182 mW for run 36's 1,262.

The tree report gives a worst clock slew of 229.3 ps at the input of
``clkbuf_macro_0``, on the macro tree above the register pins. ``signoff``
judges the register and macro clock pins and reads 38.2 ps there. That
buffer is fed from a delay line's BUFx2 across 135 um; run 40 traces it and
tries a tree stage that feeds no macro from a delay line
(``runs/40_macro_feed.rst``).

Run 39
======

A clean clone of main at e2fc43c, whose flow inputs are those of 36f378c,
ran ``make signoff THREADS=8 SIGNOFF_JOBS=6`` from an empty build folder in
about two and a half hours. Its tree stage gave the same figures as run 37's
at five threads (setup -46.61 ps, hold +9.15 ps, 1,658 hold buffers), and its
global routing the same usage (27.25 %, no overflow). ``signoff`` gave
SIGNOFF PASS, 29 groups, and every figure in ``runs/signoff.csv`` came out
equal to run 38's: setup +18.016 ps, hold +6.083 ps, 58.6929 mW, 773,493 um
of wire, 44,493 synthesized cells, 43,493 timed endpoints. The cell count
(54,887) is also equal, and so are ``scripts/power_ratios``' windows (14.907,
1.850 and 9.799 mW at TT). As in run 38, ``make signoff`` then stops in
``make checks`` at ``scripts/power_ratios``, on the hit stream. Release 1.3's
database is therefore rebuilt by one ``make`` from committed files.

Not checked
===========

- Run 38 itself is not one ``make`` in one clone: its stages to the swap
  stage are run 37's. Run 39 rebuilt it in one and gave the same figures.
- The hit stream costs 65.7 % of full load at TT against 50 %. The network
  above the bank gates is above the 1.4 mW aimed at in every window, and
  idle is above the 12 % aimed at at TT.

.. image:: images/run38_final.png
   :width: 100%
