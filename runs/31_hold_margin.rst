===============================================
Runs 31 and 32: hold buffers to a 5 ps target
===============================================

Run 29 meets hold at FF by 2.05 ps, below the 5 ps margin that the block
keeps for a top-level extraction. The hold-buffer stage
(``flow/eco_hold.tcl``) only buffers endpoints under 1.0 ps, so run 31
raised that target to 5.0 ps on run 29's database.

Endpoints under 5 ps
====================

A probe session on run 29's ``final.odb``, with its extraction read before
the constraints as the ECO stages do, found three endpoints under 5 ps at
FF, the same in modes ``free`` and ``func`` and none in ``shift``:

.. list-table:: Hold at FF under 5 ps, run 29
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``queue.control.head_pc[29]`` scan input
     - +2.05
   * - ``fetch_buffer.pc[2][8]`` data input
     - +3.46
   * - ``fetch_buffer.data[2][115]`` scan input
     - +4.93

The run
=======

A clone of main at 703e740 holding run 29's database ran ``make signoff
THREADS=10`` with ``eco_buffer_target`` at 5.0, which rebuilt from the
hold-buffer stage on. The stage read hold at FF as -1.4 ps before its
buffers and placed five of them:

.. list-table:: Hold buffers of run 31 (estimates before routing)
   :header-rows: 1

   * - Load pin
     - Hold before (ps)
     - Hold after (ps)
   * - ``queue.credits.return_q[1]`` data input
     - -1.4
     - +9.6
   * - ``queue.credits.return_q[0]`` data input
     - -1.1
     - +9.8
   * - ``queue.control.head_pc[29]`` scan input
     - +2.0
     - +12.3
   * - ``fetch_buffer.pc[2][8]`` data input
     - +3.5
     - +14.5
   * - ``fetch_buffer.pc[3][8]`` data input
     - +4.2
     - +15.9

Its routing did not end clean. The first attempt stopped on DRT-1231 at
``op_store.aligner.ops[3][4]``'s scan enable, as in runs 27 to 29. The next
three attempts each settled on the same 15 markers and kept them through
their passes:

- M2 shorts and end-of-line keep-outs at (35.9, 29.3) um between the new
  buffer's output net at ``fetch_buffer.pc[3][8]`` and ``_04302_``, the scan
  net of the same register;
- M2 and M3 shorts, end-of-line keep-outs and a cut short at 111.7 to
  116.0 um, 6.4 to 8.0 um, among ``net16492`` (the rerouted scan net into
  ``queue.control.head_pc[29]``), ``net16221``, ``_18028_`` and ``_21044_``,
  at the south pin band.

Destroying the marker nets' wires between attempts did not move them. The
stage then dropped every buffer and kept the swaps' database (FLW-0080), as
it is written to do, which would leave hold at FF at -2.3 ps. The run was
stopped there, after 56 minutes and 29.6 GB in the hold-buffer stage.

Result
======

The 5 ps target fails on routing, at the endpoint that sets the margin: the
buffer on ``queue.control.head_pc[29]``'s scan input reroutes that net
through the crowded south band. The stage keeps its 1.0 ps target, and hold
at FF stays at run 29's +2.05 ps. A hold buffer placed at the driver end of
that scan net, or the register moved out of the pin band, would be the next
thing to try. Neither was run.

Run 32
======

The same clone then went back to the stage as committed (f52a932, 1.0 ps
target) and ran ``make signoff THREADS=10 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record``, which rebuilt from the hold-buffer stage on. The
stage placed run 29's two buffers and routed them clean in two attempts, the
first again stopped by DRT-1231 at the same pin. The stage times are listed
below.

.. list-table:: Run 32 stage times, 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Hold buffers (``12_eco_hold``)
     - 26.8 min
     - 29.3 GB
   * - Fill, final, views and final report
     - 10.6 min
     - 2.8 GB
   * - ``signoff`` (4 jobs)
     - 32.7 min
     - not recorded

``signoff`` gave **SIGNOFF PASS** with 27 groups passing, and lock was not
applicable in the clone. ``runs/signoff.csv`` came out the same as run 29's
to the digit (setup +10.08 ps, hold +2.05 ps, 59.292 mW). ``make
check-final``, the reset X check, the scan shift simulation (16 chains) and
the BIST netlist simulation pass. ``scripts/power_ratios`` gives run 29's
figures (hit stream 0.668, idle 0.147 at TT) and fails on the hit stream.
Main after run 29, including the final report of 0060b48, therefore rebuilds
run 29's block from its ECO database.
