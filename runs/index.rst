=========
Run table
=========

Each row is one flow run of the full-size design. Timing is in ps, setup at
the slow corner (SS) and hold at the fast corner (FF), in mode ``func``.
Placement figures use ideal clocks. A record follows the table for each run
that decided something.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS setup
     - TNS setup
     - WNS hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - 01
     - before c5930a4
     - detailed placement
     - -588.4
     - not recorded
     - not recorded
     - not run
     - not run
     - 43,788 synthesized
     - 53.29 % before taps
   * - 02
     - before c5930a4
     - detailed placement
     - -144.5
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
   * - 03
     - c5930a4
     - detailed placement
     - -3.4
     - -23.6
     - 18.6
     - not run
     - not run
     - not recorded
     - not recorded
   * - 04
     - a1a25c4
     - detailed placement
     - 19.4
     - 0.0
     - 19.4
     - 614 (estimate)
     - not run
     - 51,465
     - 54.97 %
   * - 05
     - 3fea029
     - detailed placement
     - 14.8
     - 0.0
     - 19.4
     - 735 (estimate)
     - not run
     - 51,491
     - 54.98 %
   * - 06
     - a1a25c4
     - clock tree, hold repair
     - -844.2
     - not recorded
     - 6.5
     - not run
     - not run
     - 51,465 and 8,709 hold buffers
     - not recorded

Records:

- ``01_first_placement.rst``: run 01.
- ``02_placed_timing.rst``: runs 02 to 05.
- ``06_clock_tree.rst``: run 06.
