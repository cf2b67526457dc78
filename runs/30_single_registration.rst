=====================================================
Run 30: lines held at the data macro outputs (trial)
=====================================================

Runs 25 to 29 put the hit stream at 66 to 67 % of full load against the 50 %
limit (DR-24, DR-31), and run 25's per-instance power put 1.90 mW of it in the
line registers. Two attempts were measured before this run: the five power
rules of 11380e2 to 7f5d547, and the four further rules tried in run 26. The
records then named one lever left, a hit path that registers each op only
once between the data macros and the pins. Run 30 builds that path on the
placed netlist before any change to the pipeline is made.

The trial
=========

A data macro holds its read data at its outputs until its next read, so a
line can stay there while the aligner takes its ops. The trial removes the
way select and the line-register load from the hit path:

- The aligner selects each group slot from the 32 ops of the four ways'
  macro outputs, or from the 32 slots of the four line registers, which now
  serve as spill registers. Each line record carries its way, its set, its
  op count and whether it sits in a spill register.
- Op parity is checked on the macro outputs, one tree per way and slot.
- A read of a way that still holds a line copies that line into a free
  spill register at the read's clock edge. The read waits only when no
  spill register is free.
- In the cycle after a read of a way, no record takes from that way's
  outputs (assertion ``a_macro_two_cycles``, seen to fail once on an
  inverted condition). Paths from the data macros therefore get two cycles
  (``set_multicycle_path -setup 2``), except into the spill registers and
  the BIST fail registers.

The unit ports and the queue stay as they are. The BIST still reads through
the way select, which is now loaded only while the BIST runs. The change is
kept in ``runs/30_single_registration_trial.patch`` (a diff against
703e740, RTL and ``constraints/func.sdc``).

Results
=======

``signoff run --only bench`` passes 15 of 15 items with the trial, with
``hit_ops_per_cycle`` = 4 and ``hit_latency_cycles`` = 6. Both netlists were
then placed with ``make place THREADS=4`` and measured with
``make power-ratios NETLIST=build/checks/place.v``, each in a clean clone at
703e740 (the trial with its patch applied). The measured figures are listed
below.

.. list-table:: Placed netlist, ideal clocks, TT
   :header-rows: 1

   * - Figure
     - 703e740
     - Trial
   * - Full load (mW)
     - 7.555
     - 7.581
   * - Hit stream (mW)
     - 4.659
     - 5.153
   * - Hit stream against full load
     - 0.617
     - 0.680
   * - Op store unit, hit stream (mW)
     - 1.570
     - 2.106
   * - Queue unit, hit stream (mW)
     - 1.545
     - 1.688
   * - Register port and BIST unit, hit stream (mW)
     - 0.243
     - 0.065
   * - Synthesized cells
     - 44,548
     - 57,192
   * - Synthesized area (um2)
     - 19,547
     - 20,911
   * - Worst setup slack after placement (ps)
     - +19.6
     - -213.1

The trial costs more in the hit stream than the design it replaces. A count
of spills in the RTL bench's hit-stream window (1,582 to 1,901 ns) gave 186
of 189 line reads that found their way still holding a line, and 1,054 slots
copied into the spill registers. The landed design loads 1,071 line-register
slots in the same window (run 25). The line is read about two cycles before
the aligner reaches it, and with lines of 5.7 ops on average about three
lines wait at any time, so the next line's way is almost always one of
theirs. Every op is therefore still registered once before the head, and
the 64-source select, the 32 parity trees and the spill way select come on
top. Only the way select's own power (0.18 mW) is saved.

Without spills, a read waits until its way is free. On the RTL that variant
delivered 2.16 ops a cycle in the hit stream against 4, and the bench failed
its ``hits`` and ``redirects`` runs. It was not placed.

The worst trial path after placement runs from the late read decision through
the spill select and a parity tree into a spill register's mark flop
(``op_store.aligner.bad[28]``). It was not worked on, since the power result
already decides the trial.

Conclusion
==========

Holding lines at the macro outputs does not save the line registers at four
ops a cycle, because reads run ahead of the aligner. This is the third
measured attempt at the hit-stream limit, and none of the three met it. The
limit stays open in ``signoff/pending`` with run 29's routed figure (66.8 %).
The RTL does not take the trial.

Of the items that a hit does not need at full load, the fetch buffer is the
largest left, at 1.364 mW of run 29's hit stream. A lookup of the next window
ahead of its response could skip its capture, but even a hit stream without
any fetch buffer power would stand at 58.4 % of full load (9.398 of
16.106 mW). That change was not tried.

What was not run
================

Coverage, mutants, equivalence and the flow beyond placement were not run on
the trial. The two-cycle exception rests only on the bench assertion, and no
proof of it was made. The spill count comes from a one-off ``$display`` in the
trial's line aligner, which the patch leaves out.

Reproducing
===========

On a clean checkout of the commit that adds this record, whose RTL and
constraints are those of 703e740::

    git apply runs/30_single_registration_trial.patch
    make place THREADS=4
    make power-ratios NETLIST=build/checks/place.v CHECK_THREADS=4
