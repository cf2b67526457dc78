===========================================
Run 11: first full pass to GDS and sign-off
===========================================

Run 11 is ``make signoff`` on a clean clone of commit ``339805c`` (RTL of
``8456ffe``), 8 threads, with the sign-off configuration and the project's
checks pulled to ``7f4619e`` before the sign-off step. It is the first run
to reach a routed database, GDS and a whole ``signoff`` run.

Each stage up to the clock tree gave the same figures as runs 09 and 10 at
their stages. The clock tree, with each SRAM clock buffer fed from a tree net
within 40 um, ended at +20.5 ps of setup at SS and +9.4 ps of hold at FF with
4,569 hold buffers (1,117 s). The SRAM clocks now arrive from 442 to 667 ps
against a register median of 564 ps, all from nearby leaf nets.

.. code-block:: text

   [INFO FLW-0044] lookup.tag_memory_way\[0\].memory.regfile fed from clknet_leaf_14_lookup.clk_regs, 667 ps against a register median of 564 ps
   [INFO FLW-0044] op_store.data_memory_way\[3\].half\[1\].memory.sram fed from clknet_leaf_8_lookup.clk, 442 ps against a register median of 564 ps

Global routing stopped after 5 congestion iterations with 13 overflow
(28.62 % usage, 1,015,546 um), against 44 in run 09 with the long macro
clock wires. Its estimates gave -121.5 ps of setup and -43.7 ps of hold.
Repair on those estimates (34 setup buffers, 494 resized cells, hold
buffers in three passes) left -14.2 ps of setup (TNS -21.6 ps) and +7.7 ps of
hold before detailed routing.

.. code-block:: text

   Total          5187692       1484698           28.62%             4 /  0 / 13
   [INFO RSZ-0040] Inserted 34 buffers.
   worst slack max -14.24
   worst slack min 7.71
   tns max -21.60

Detailed routing started at 16:00. Its first pass took 70 minutes on 8
threads and ended with 52,167 violations, at a peak of 26.6 GB. For part of
that pass a clean-clone CI run shared the machine at a lower priority.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52167.
   [INFO DRT-0267] cpu time = 08:54:47, elapsed time = 01:09:35, memory = 24575.03 (MB), peak = 26611.94 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.

The same first pass, run again alone on the machine from
``11_global_route.odb`` with 14 threads, took 45 minutes and ended with
52,185 violations. The count is therefore the router's own, and the pass
time fell from 70 to 45 minutes with 14 threads and nothing else running. Its second pass needed about 6 minutes
for each tenth of the block and was stopped, so no violation report by type
was written. Run 08 had about 28,500 violations at 90 % of the same pass. At this rate
the router needs several more passes of about an hour each, so the GDS,
views, ``signoff`` verdict and the project's checks on the final database
were not reached in this session. The global-route database
(``11_global_route.odb``) is kept in the clone's build folder, and the
router's violation report, by type and place, is the first thing to read
once the pass count is known.

Not run in run 11: the rest of detailed routing, antennas, fill, GDS, views,
the final reports, ``signoff`` and the project's checks on the final database.

Run 12: unit gates fixed at the root
====================================

The floorplan check of run 09's tree showed the six unit gates up to 318 um
from the ``clk`` pin, where ``clock_tree_synthesis`` had moved them after the
clock-tree script placed them under the pin. Run 12 repeated run 09's clock
tree with the unit gates set ``FIRM`` after that placement, so that the tree
builder could not move them.

.. list-table:: Clock tree of run 09's placement, unit gates free and fixed
   :header-rows: 1

   * - Unit gates
     - Setup skew, ``redirect`` flop to ``lookup_gate`` (ps)
     - WNS setup before repair (ps)
     - WNS setup after repair (ps)
     - Worst endpoint after repair
   * - Moved by the tree builder (run 09)
     - 453.2
     - -230.8
     - +20.5
     - none below 0
   * - Fixed under the ``clk`` pin (run 12)
     - 725.4
     - -250.4
     - -6.0
     - ``lookup_gate.gate/ENA``

A gate at the root sees the clock about 700 ps before the flops that drive
its enable, which is the late-enable risk of the plan. The unit gates are
therefore left to the tree builder. Each stays the first gate on its unit's
branch, fed from the root buffers, which is where the specification puts
it, and the floorplan check judges that level and reports the distance from
the pin. Run 12 was
stopped during hold repair.
