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
     - RTL (commit, or time of the uncommitted state)
     - Stage reached
     - WNS setup
     - TNS setup
     - WNS hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - 01
     - 05:20, uncommitted
     - detailed placement
     - -588.4
     - not recorded
     - not recorded
     - not run
     - not run
     - 43,788 synthesized
     - 53.29 % before taps
   * - 02
     - 06:10, uncommitted
     - detailed placement
     - -144.5
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
   * - 03
     - 06:16, uncommitted
     - detailed placement
     - -3.4
     - -23.6
     - 18.6
     - not run
     - not run
     - not recorded
     - not recorded
   * - 04
     - 07:10, between a1a25c4 and 3fea029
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
     - as run 03
     - clock tree, hold repair
     - -844.2
     - not recorded
     - 6.5
     - not run
     - not run
     - 8,709 hold buffers added
     - not recorded
   * - 08
     - as run 05
     - global route, detailed route unfinished
     - -83.6 after the tree; -463 on global-route estimates
     - -1520 after the tree
     - 3.8 after the tree; -268 on global-route estimates
     - 0
     - not run
     - 53,316
     - not recorded
   * - 07
     - as run 03
     - global route
     - -1035.0
     - not recorded
     - -167.3
     - 0
     - not run
     - as run 06
     - not recorded
   * - 09
     - 8456ffe (flow of dd100d1)
     - clock tree; global route stopped after 35 iterations
     - 15.0 placed; 20.5 after the tree; -91.4 on global-route estimates after 5 iterations
     - 0.0 after the tree; -46,494 on global-route estimates
     - 19.4 placed; 9.9 after the tree; -67.0 on global-route estimates
     - 789 (placement estimate); 44 after 5 iterations
     - not run
     - 51,695 placed; 4,776 hold buffers added
     - 55.03 % placed
   * - 10
     - as run 09 (flow of 7131f5f)
     - global route of run 09's tree, 30 iterations, stopped
     - -2,821.8 on global-route estimates
     - -340,445
     - -191.7 on global-route estimates
     - 125
     - not run
     - as run 09
     - as run 09
   * - 11
     - 8456ffe (flow of 339805c, clean clone, ``make signoff``)
     - detailed route, 52,167 violations after its first pass (running)
     - 20.5 after the tree; -14.2 on global-route estimates after repair
     - 0.0 after the tree; -21.6 on global-route estimates
     - 9.4 after the tree; 7.7 on global-route estimates
     - 13
     - not yet
     - 4,569 hold buffers at the tree
     - not recorded
   * - 12
     - as run 09 (unit gates fixed under the ``clk`` pin)
     - clock tree, stopped in hold repair
     - -250.4 after the tree; -6.0 after repair
     - not recorded
     - -119.2 after the tree
     - not run
     - not run
     - as run 09
     - as run 09

   * - 13
     - as run 11 (router continued, 12 threads)
     - detailed route, stopped in its third pass
     - as run 11
     - as run 11
     - as run 11
     - 13
     - 52,185 after pass 1; 21,144 after pass 2
     - as run 11
     - as run 11
   * - 14
     - as run 11 (SRAM clock lead, delay cells for hold)
     - global route, stopped at 594 overflow
     - 20.5 after the tree
     - 0.0 after the tree
     - 8.8 after the tree
     - 594
     - not run
     - 1,862 hold buffers at the tree
     - as run 09
   * - 15
     - 8456ffe (run 11's databases to global route; flow of abce7e0)
     - GDS and ``signoff``, first routing pass only
     - -68.7 routed, extracted
     - -28,691.8 routed
     - -14.0 routed (FF); +13.8 (SS)
     - 13
     - 52,185 (router); 41,651 in its report
     - 60,420 instances and 470,154 fillers
     - 57.46 % (cells, taps, macros)
   * - 16
     - 8456ffe, floorplan by half (density 0.62)
     - detailed placement; tree stopped
     - +6.9 placed
     - 0.0 placed
     - not recorded
     - not run
     - not run
     - as run 09
     - 0.58 in the south band
   * - 17
     - 8456ffe, floorplan by half (density 0.50), no timing repair after placement
     - detailed route, first pass
     - not repaired
     - not repaired
     - not repaired
     - 0
     - 25,726 in the report after the first pass
     - 6,211 hold buffers at the tree
     - 0.37 to 0.48 in the south band
   * - 19
     - d9dd683
     - detailed route
     - -19.6 on global-route estimates
     - -76.6 on global-route estimates
     - -14.7 on global-route estimates (2 endpoints)
     - 0
     - 28,518, 5,735 and 4,541 after passes 1 to 3 (router)
     - 44,203 synthesized; 2,339 hold buffers at the tree
     - 0.36 to 0.58 in the south band
   * - 20
     - 428b984 (logic of 7882a75), one site of padding, new global-route margins
     - clock tree, stopped in repair
     - -418.6 before repair; -142.9 in repair
     - -232.2 ns before repair
     - not repaired
     - not run
     - not run
     - not recorded
     - not recorded
   * - 21
     - 71738f4 to placement, 9cf382a from the tree on
     - ``make signoff``, detailed route of two passes (``ROUTE_END_ITERATION=1``)
     - +19.6 placed; -29.1 after the tree; -30.3 on global-route estimates; -7.4 routed
     - -0.45 ns after the tree and on global-route estimates; -37.6 routed
     - +9.92 on global-route estimates; -0.1 routed
     - 0 (27.03 % usage)
     - 29,593 and 6,214 after passes 1 and 2 (router)
     - 2,395 hold buffers at the tree, 164 at global route
     - not recorded
   * - 22
     - 75f3a5f to detailed routing, 38c2306 from the ECO stage on
     - ``make signoff`` with the ECO stage, detailed route of two passes (``ROUTE_END_ITERATION=1``); the release run
     - +19.6 placed; -29.1 after the tree; -30.3 on global-route estimates; -7.4 routed; -4.3 after the ECO stage
     - -13.4 after the ECO stage (4 endpoints)
     - -0.15 routed (signoff, both modes)
     - 0 (27.03 % usage)
     - 29,593 and 6,214 after passes 1 and 2 (router); 12 rules in signoff's windows
     - 44,536 synthesized, 50,459 routed
     - 53.80 % placed before taps
   * - 23
     - 75f3a5f to global routing (run 22's databases), fa2a98c in detailed routing
     - detailed route without a pass limit, stopped after 8 passes
     - not timed
     - not timed
     - not timed
     - 0 (run 22's global route)
     - 29,593, 6,214, 5,039, 358, 47, 16, 15 and 15 after passes 1 to 8 (router)
     - as run 22
     - as run 22
   * - 24
     - 75f3a5f to global routing (run 22's databases), 58f13da in detailed routing, c4e799a from the ECO stage
     - sign-off (SIGNOFF FAIL on stale pending rows; ir, clocks and electrical open)
     - -5.0 routed; +2.6 after the ECO stage (signoff +2.56)
     - 0 after the ECO stage
     - +1.87 (signoff, both modes)
     - 0 (run 22's global route)
     - 25,642, 5,001, 3,556, 133, 3, 1, 1 and 0 after passes 1 to 8 (router); no judged rule fails in signoff's windows
     - as run 22
     - as run 22
   * - 25
     - e2ec683 (leaf buffers, tag-macro straps) to detailed routing, 34f2d2f for sign-off
     - sign-off (SIGNOFF FAIL: 26 groups pass; clocks fails on port skew, slack open on hold)
     - +19.6 placed; -31.1 after the tree; -20.5 on global-route estimates; -10.7 routed; +9.0 after the ECO stage (signoff +9.01)
     - 0 after the ECO stage
     - -14.5 at FF (signoff, both modes, input ports)
     - 0 (27.12 % usage)
     - 25,517, 4,636, 3,859, 136, 8, 5, 5 and 0 after passes 1 to 8 (router); no judged rule fails in signoff's windows
     - 44,536 synthesized, 55,638 routed with taps
     - 53.80 % placed before taps
   * - 26
     - 3552fa8 (port-register branches)
     - sign-off (SIGNOFF FAIL: 26 groups pass; slack open on hold, clocks fails only on its stale port-skew row)
     - -37.3 after the tree; -11.8 on global-route estimates; -15.3 routed; +12.2 after the ECO stage (signoff +12.19)
     - 0 after the ECO stage
     - -9.5 at FF (signoff, both modes, ``redirect_fence``)
     - 0 (27.32 % usage)
     - 25,346, 4,799, 3,600, 120, 7, 4, 4 and 0 after passes 1 to 8 (router); no judged rule fails in signoff
     - 44,536 synthesized, 55,433 routed with taps
     - 53.80 % placed before taps
   * - 27
     - 0d9f460 (branches past macros) to detailed routing, then main's hold-buffer ECO stage
     - sign-off (SIGNOFF OPEN: 27 groups pass, hold open at -2.47 ps); the hold-buffer routing left 9 markers and the swaps' database went on
     - -36.8 after the tree; -23.1 on global-route estimates; -12.2 routed; +8.3 after the swaps
     - 0 after the swaps
     - -2.47 at FF (signoff, both modes)
     - 0 (27.35 % usage)
     - 25,134, 4,886, 3,551, 78, 6, 6 and 0 after passes 1 to 7 (router)
     - 44,536 synthesized
     - 53.80 % placed before taps

   * - 28
     - 387b8b6 (clean clone) to global routing, then 0d25eba and 1caac1f (ECO stages; no input of the earlier stages changed)
     - sign-off (SIGNOFF PASS, 28 groups pass); ``scripts/power_ratios`` fails on the hit stream (66.8 %)
     - -36.8 after the tree; -23.1 on global-route estimates; -12.2 routed; +10.4 after the swaps; +10.08 in signoff
     - 0 after the swaps
     - +2.05 at FF (signoff, both modes)
     - 0 (27.35 % usage)
     - 25,134, 4,886, 3,551, 78, 6, 6 and 0 after passes 1 to 7 (router); 0 after the hold-buffer routing
     - 44,536 synthesized; 55,530 routed with taps
     - 53.80 % placed before taps

   * - 29
     - 1caac1f (clean clone, one ``make signoff``)
     - sign-off (SIGNOFF PASS, 27 groups pass, lock not applicable in the clone and passing in the working checkout); ``scripts/power_ratios`` fails on the hit stream (66.8 %); views compared
     - as run 28; +10.08 in signoff
     - 0 after the swaps
     - +2.05 at FF (signoff, both modes)
     - 0 (27.35 % usage)
     - as run 28
     - 44,536 synthesized; 55,530 routed with taps
     - 53.80 % placed before taps
   * - 30
     - 703e740 with ``runs/30_single_registration_trial.patch`` (trial, not taken)
     - detailed placement and ``make power-ratios`` on the placed netlist; hit stream 0.680 of full load against 0.617 without the patch
     - -213.1
     - -314,506.7
     - not run
     - not run
     - not run
     - 57,192 synthesized
     - not recorded
   * - 31
     - 703e740 with ``eco_buffer_target`` at 5.0 in ``flow/eco_hold.tcl`` (not taken)
     - hold-buffer stage on run 29's database; 5 buffers, routing left 15 markers in 4 attempts, buffers dropped, stopped before fill
     - as run 29
     - as run 29
     - -2.3 at FF without the buffers (estimate)
     - as run 29
     - 15 router markers
     - as run 29
     - as run 29
   * - 32
     - f52a932 on run 29's ``12_eco.odb`` (after run 31, hold-buffer stage on)
     - sign-off (SIGNOFF PASS, 27 groups pass, lock not applicable in the clone); ``scripts/power_ratios`` fails on the hit stream (66.8 %); the other checks pass
     - +10.08 in signoff
     - 0 after the swaps
     - +2.05 at FF (signoff, both modes)
     - as run 29
     - 0 after the hold buffers
     - 55,530 routed with taps
     - as run 29
   * - 33
     - 223f0de (release 1.1's flow inputs), clean clone, to the final report
     - final database; clock power by level and hold buffers by class measured; ``scripts/power_ratios`` gives run 29's figures (hit stream 66.8 % fails, idle 14.7 %)
     - +10.1 in the final summary
     - 0
     - +2.0 at FF (final summary)
     - 0 at 27.35 % usage
     - 0
     - as run 29
     - as run 29
   * - 34
     - 6fe4e34 (sized clock buffers, delay lines, input-register groups), clean clone
     - stopped at the tree stage: the input-register groups ended 172 to 237 ps after their target
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - as run 33 to placement
     - as run 33 to placement
   * - 35
     - de1d963 (sized clock buffers, delay lines), clean clone
     - global route recorded, detailed routing still running when recorded; power at global route estimate: idle 12.6 % at TT (14.8 % at SS), hit stream 64.7 %, trunk 1.78 mW in full load
     - -29.3 after global-route repair
     - not recorded
     - +9.6 after global-route repair
     - 0 at 27.28 % usage
     - not reached
     - not recorded
     - not recorded
   * - 36
     - 88b910e (register-port reset change, release 1.1's flow inputs), clean clone, ``make signoff`` at 8865ae9
     - sign-off (SIGNOFF PASS, 28 groups pass, lock included); ``scripts/power_ratios`` fails on the hit stream (66.8 %); the other checks pass; release 1.2
     - +11.18 in signoff (-12.1 before the ECO stage)
     - 0 after the swaps
     - +5.29 at FF (signoff, both modes)
     - 0 (27.15 % usage)
     - 0 (0 router violations; no judged rule in signoff)
     - 44,493 synthesized; 54,170 routed with taps (1,262 hold buffers)
     - 53.79 % placed before taps
   * - 37
     - 88b910e with the tree stage of de1d963 (sized clock buffers, delay lines), clean clone, to the final report
     - final database, not released; hold at SS -9.4 ps on four input-port paths, so ``signoff`` was not run; ``scripts/power_ratios``: idle 12.4 % at TT (14.6 % at SS), hit stream 65.7 %, 1.73 mW above the bank gates in full load
     - +17.8 in the final summary (-7.4 before the ECO stage)
     - 0
     - +5.1 at FF, -9.4 at SS (final summary)
     - 0 (27.25 % usage)
     - 0 router violations
     - 1,840 hold buffers
     - as run 36 to placement
   * - 38
     - 88b910e, run 37's database to the swap stage, then the hold-buffer stage of 8bdf79d (both corners) and ``make signoff`` at 36f378c
     - sign-off (SIGNOFF PASS, 29 groups pass, lock included); ``scripts/power_ratios`` fails on the hit stream (65.7 %), idle 12.4 % at TT; the other checks pass; release 1.3
     - +18.02 in signoff (-7.4 before the ECO stage)
     - 0
     - +6.08 at FF, +8.37 at SS (signoff, both modes)
     - 0 (27.25 % usage)
     - 0 (0 router violations; no judged rule in signoff)
     - 44,493 synthesized; 54,887 routed with taps (1,844 hold buffers)
     - 56.17 % routed with taps
   * - 39
     - e2fc43c (flow inputs of 36f378c), clean clone, ``make signoff``
     - sign-off (SIGNOFF PASS, 29 groups pass, lock included); every ``runs/signoff.csv`` figure and every power window equal to run 38's; ``scripts/power_ratios`` fails on the hit stream (65.7 %)
     - +18.02 in signoff
     - 0
     - +6.08 at FF, +8.37 at SS (signoff, both modes)
     - 0 (27.25 % usage)
     - 0 (0 router violations; no judged rule in signoff)
     - 44,493 synthesized; 54,887 routed with taps (1,844 hold buffers)
     - 56.17 % routed with taps
   * - 40
     - e2fc43c with no macro clock buffer fed from a delay line (``flow/cts.tcl``, patch in the record); run 39's stages to placement
     - sign-off (SIGNOFF PASS, 29 groups pass, lock included), not released: hold +1.42 ps on the ``rst_n`` removal check in shift mode at SS; worst tree-report clock slew 130.9 ps (run 38: 229.3); ``scripts/power_ratios`` fails on the hit stream (65.8 %)
     - +11.56 in signoff (-27.78 on global-route estimates)
     - 0
     - +4.78 at FF, +11.28 at SS (func); +1.42 at SS (shift, removal)
     - 0 (27.23 % usage)
     - 0 (0 router violations; no judged rule in signoff)
     - 44,493 synthesized; 54,250 routed with taps (1,284 hold buffers, 3 at macro pins)
     - 55.98 % routed with taps

Records:

- ``01_first_placement.rst``: run 01.
- ``02_placed_timing.rst``: runs 02 to 05.
- ``06_clock_tree.rst``: runs 06 and 08.
- ``07_global_route.rst``: run 07.
- ``09_macro_clock_feeds.rst``: runs 09 and 10.
- ``11_first_signoff.rst``: runs 11 and 12.
- ``13_routing_hotspots.rst``: runs 13 to 15.
- ``16_floorplan_by_half.rst``: runs 16 to 20 (runs 18 and 20 stopped at the tree).
- ``21_release_candidate.rst``: run 21.
- ``22_release.rst``: runs 22 and 23.
- ``24_routing_to_the_end.rst``: runs 24 and 25, and trials on run 22's and run 24's databases.
- ``26_port_branches.rst``: runs 26 and 27, the hold-buffer ECO stage, the bump array moved on run 25, and where the hit stream's power goes.
- ``28_hold_closure.rst``: runs 28 and 29, why global-route repair missed the last hold paths, and the ECO stages that close them.
- ``30_single_registration.rst``: run 30, a trial of a hit path that holds lines at the data macro outputs.
- ``31_hold_margin.rst``: runs 31 and 32, hold buffers to a 5 ps target on run 29's database, and the same database rebuilt from the hold-buffer stage at the 1.0 ps target.
- ``33_power_recovery.rst``: runs 33 to 35, clock power by level and hold buffers by class on release 1.1's block, tree-stage trials, and the tree stage with sized clock buffers and delay lines.
- ``36_register_port_reset.rst``: run 36 (release 1.2).
- ``37_tree_trial.rst``: run 37, the tree stage with sized clock buffers and delay lines routed to the end.
- ``38_hold_both_corners.rst``: runs 38 (release 1.3) and 39, the hold-buffer stage judging both corners.
- ``40_macro_feed.rst``: run 40, the macro clock buffers fed from no delay line.
