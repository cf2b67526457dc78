===============================================
Run 36: register-port reset change, release 1.2
===============================================

The bench run ``reset_read`` drops ``rst_n`` once in each interval between
the clock edges of a ``REFETCHES`` read at 3. On the RTL of 428b984 it failed
at every clock period tried: 11 of its 28 reads ended OKAY with 0 at 850 MHz,
with ``rst_n`` falling 4.8 to 9.5 ns after the address phase. The core reset
cleared the counter snapshot at a ``clk`` edge, while the fabric still
completed the read under an acknowledge that lags the reset by two ``hclk``
edges. The interface specification (sections 8.2 and 9.3) allows ERROR, or
OKAY with the served value, and nothing else.

The same hazard stood in the other direction. A fabric reset cleared the
access fields and the injection selects at an ``hclk`` edge, while the core
could still sample them under a request or arm bit in its synchronizers. The
bench cannot show that one, because a zero-delay simulation never samples a
value in transition.

Commit 88b910e removes the reset from the snapshot, the access fields and the
injection selects. A flag cleared by ``hresetn`` keeps the selects reading 0
until the first ``INJECT`` write, so the register's reset value is unchanged.
The crossing entries of the sign-off configuration give the reasons that now
hold. The same commit sets the IR run's tag macro power to 0.75 mW, the
specification's rate of 0.625 (section 10.3), in place of 0.60 mW. With the
change, ``reset_read`` passes at 850 MHz (12 reads ERROR, 16 OKAY with 3) and
at periods of 0.9, 1.0 and 1.5 ns, and the bench passes 16 of 16 items.

The run
=======

A clean clone of main at 88b910e ran ``make report-final views THREADS=10``.
It was then advanced to 8865ae9, whose later commits change only the bench,
the documents, ``runs/signoff.csv`` and ``scripts/hold_buffer_report.tcl``,
and ran ``make signoff SIGNOFF_ARGS=--record THREADS=10 SIGNOFF_JOBS=6``.
Nothing was rebuilt. The flow inputs are release 1.1's. Detailed routing and
the two ECO stages ran alone on the machine, and run 37 held the other cores
up to global routing.

The stages went as below. Run 29 had the same flow inputs and the RTL of
428b984.

.. list-table:: Stages, run 29 against run 36
   :header-rows: 1

   * - Stage
     - Run 29
     - Run 36
   * - Tree stage
     - setup -36.78 ps, 2,354 hold buffers
     - setup -2.54 ps, hold +9.99 ps, 1,242 hold buffers (27.7 min)
   * - Global route
     - 27.35 % usage, no overflow, setup -23.1 ps, 178 hold buffers
     - 27.15 % usage, no overflow, setup +14.8 ps and hold +10.1 ps on the
       estimate, 17 hold buffers (11.2 min)
   * - Detailed route
     - 0 violations
     - 0 violations after 5 passes (44.9 min, 27.3 GB)
   * - ECO stages
     - setup -12.2 to +10.4 ps, 2 hold buffers
     - setup -12.1 to +11.2 ps (140 RVT to LVT swaps, 7 more for slew),
       hold -2.8 to +5.3 ps (5 clock buffers to RVT, 3 hold buffers routed
       clean, 19.9 min, 28.8 GB)
   * - Routed cells
     - 55,530 with taps, 2,534 hold buffers
     - 54,170 with taps, 1,262 hold buffers; 56.31 % of the core

The tree stage met setup almost at once, and its hold repair needed half
the buffers of run 29. The RTL change takes the reset off 29 registers of the
register port and adds one, and the tree that the builder drew on the new placement clocks the
units' registers closer together (the rest class below). Neither run's tree
was changed by hand, so the halving comes from the builder's result on a
slightly different placement, not from a flow change, and a later run of
the same inputs may not repeat it.

``scripts/hold_buffer_report.tcl`` on the final database with its
extraction classes the 1,262 hold buffers as below (run 33, which rebuilt
run 29, in brackets): input ports 1,165 in 610 chains (1,591), scan paths
55 (85), macro pins 0 (0), between units 18 (24) and rest 24 (834). Inside a
unit the capture register now sits 12.6 ps after its launch on average
(40.4 ps in run 33).

Sign-off
========

``signoff`` gives **SIGNOFF PASS**, 28 groups pass, lock included; frozen,
antenna, rebuilt, levels, faults and record are not applicable.

::

    PASS  slack        45 of 45 items passed, 395 s
    PASS  ir           2 of 2 items passed, 896 s
            drop/VDD  2.2586 % (at most 2.4), 15.8 mV at lookup.tag_memory_way[0].memory.regfile (8.5, 126.24)
            drop/VSS  0.85686 % (at most 2.4), 6 mV at lookup.tag_memory_way[0].memory.regfile (8.5, 126.24)
    PASS  clocks       16 of 16 items passed, 1101 s
    SIGNOFF PASS op_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup +11.18 ps at SS and hold +5.29 ps at FF, in both modes; hold +17.4
  ps at TT and +33.2 ps at SS.
- Port skew 51.1, 36.2 and 28.9 ps at SS, TT and FF against 58.8 ps, with 0
  of 1,569 port registers over. Clock slew 33.0 ps.
- IR at full load, with each tag macro at 0.75 mW: VDD 2.2586 % and VSS
  0.857 %, worst at the first tag macro of the west column (run 29, at
  0.60 mW: 2.1997 % and 1.1733 %).
- 44,493 cells synthesized (44,536 in run 29).

The project's checks (``make check-final checks``) pass, except
``scripts/power_ratios`` on the hit stream: scan shift through 16 chains, the
BIST on the final netlist with good models and two stuck-bit cases, the reset
X check, the final database against the floorplan and scan targets, and the
data-macro enable rule in all three windows.

Power
=====

``scripts/power_ratios`` on the final netlist with its SPEF gives the
standard-cell power below, against run 29's.

.. list-table:: Standard-cell power, run 29 against run 36 (mW)
   :header-rows: 1

   * - Window
     - Clock TT
     - Registers TT
     - Logic TT
     - Cells TT
     - Ratio TT
     - Cells SS
     - Ratio SS
   * - Full load
     - 5.225 / 5.166
     - 3.537 / 3.547
     - 7.345 / 7.188
     - 16.106 / 15.900
     - 1.000
     - 13.141 / 12.975
     - 1.000
   * - Idle
     - 2.148 / 2.139
     - 0.197 / 0.197
     - 0.018 / 0.018
     - 2.363 / 2.354
     - 0.147 / 0.148 (limit 0.15)
     - 2.222 / 2.211
     - 0.169 / 0.170
   * - Hit stream
     - 3.889 / 3.851
     - 2.175 / 2.182
     - 4.698 / 4.586
     - 10.762 / 10.620
     - 0.668 / 0.668 (limit 0.50)
     - 8.880 / 8.765
     - 0.676 / 0.676

Run 36 is lower in every window at both corners, by 0.206 mW in full load,
0.009 mW in idle and 0.142 mW in the hit stream at TT. The idle margin is
small. The saving is mostly logic: the hold buffers at the input ports cost
0.182 mW in full load (run 33: 0.228 mW), and the ECO's LVT swaps are fewer.

.. list-table:: Standard-cell power by unit, run 36, TT (mW)
   :header-rows: 1

   * - Unit
     - Full load
     - Idle
     - Hit stream
   * - Op store
     - 6.147
     - 0.636
     - 3.591
   * - Decoder
     - 3.498
     - 0.163
     - 0.009
   * - Queue
     - 2.707
     - 0.053
     - 3.187
   * - Fetch buffer
     - 1.417
     - 0.266
     - 1.318
   * - Tag lookup
     - 0.529
     - 0.124
     - 0.499
   * - Register port and BIST
     - 0.319
     - 0.308
     - 0.732
   * - Error control
     - 0.278
     - 0.168
     - 0.288
   * - Clock cells above the units
     - 0.637
     - 0.635
     - 0.635
   * - Top level
     - 0.368
     - 0.000
     - 0.360

Run 29's split by unit was recorded for the hit stream only: the op store
took 3.684 mW, the queue 3.235 mW, the fetch buffer 1.364 mW and the decoder
0.011 mW, against run 36's 3.591, 3.187, 1.318 and 0.009 mW.

The clock network above the bank gates takes 2.301, 2.055 and 2.156 mW in
full load, idle and the hit stream at TT (run 33: 2.319, 2.065 and 2.189),
of which the balance chains take 0.819, 0.778 and 0.749 mW. The data
macros are enabled as one way's pair or not at all in every cycle: two in
2,250 and none in 2,250 of the full-load cycles, none in idle, and two in
188 of the 271 hit-stream cycles. The tag macros read in half the
full-load cycles and write in 0.117 to 0.128 of them, 2.500 macro-cycles a
cycle with reads and writes counted apart, as section 10.3 of the
specification derives.

Not checked
===========

- The hit stream still costs 66.8 % of full load against 50 %
  (``signoff/pending``).
- The halving of the hold buffers was not traced to a single cause; run 37
  is the only other run on this RTL.
- ``make compare-views`` is not part of ``make signoff``. It ran afterwards
  on run 36's views and passes (132 s on 4 threads); its tables are in the
  integration notes, section 8.

.. image:: images/run36_final.png
   :width: 100%
