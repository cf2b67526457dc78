============================================
Runs 09 and 10: global route and SRAM clocks
============================================

Run 09 built the block from a clean build folder at commit ``dd100d1`` (RTL
of ``8456ffe``) with ``make final``, 8 threads. Synthesis gave 45,902 cells,
detailed placement 51,695 with taps at 55.03 % utilization, +15.0 ps of setup
at SS and +19.4 ps of hold at FF with ideal clocks. ``make check-floorplan``
passed every item. The clock tree left -230.8 ps of setup and -69.0 ps of
hold before repair, and +20.5 ps and +9.9 ps after it, with 4,776 hold
buffers and 26 setup buffers (``10_cts`` took 1,555 s).

Global routing then did not finish. The stock flow stopped only with no
overflow, and after 35 of 100 congestion iterations (50 minutes) the overflow
was still open. A separate session from the same database, stopped after 5
iterations, showed where it stands.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              806798        274457           34.02%             2 /  0 / 14
   M6              859730        253059           29.43%             2 /  0 / 24
   Total          5187692       1443836           27.83%             5 /  1 / 44
   [INFO GRT-0018] Total wirelength: 959941 um

The 44 overflowed gcells lie at the data macros' pin edges (x = 175 to 183 um,
``read_data`` nets), one or two tracks each. Run 10 routed run 09's clock tree
again with 30 iterations and the overflow allowed. The extra iterations made
it worse, not better.

.. list-table:: Global route of the run 09 clock tree
   :header-rows: 1

   * - Iterations
     - Overflow
     - Wire (um)
     - WNS setup (ps)
     - TNS setup (ns)
     - WNS hold (ps)
   * - 5
     - 44
     - 959,941
     - -91.4
     - -46.5
     - -67.0
   * - 30 (run 10)
     - 125
     - 1,065,427
     - -2,821.8
     - -340.4
     - -191.7

The worst setup path after 5 iterations starts at tag macro 0, whose clock
comes through a 230 um wire from a delay buffer at the root, so the macro is
clocked about 200 ps after the register that captures its data:

.. code-block:: text

     2   52.2   31.1   43.5  512.2 ^ delaybuf_15_clk/Y (BUFx12_ASAP7_75t_L)
     2   50.6   94.7  209.8  722.0 ^ clkbuf_macro_0/Y (BUFx8_ASAP7_75t_L)
                71.7    5.5  727.5 ^ lookup.tag_memory_way[0].memory.regfile/rclk
     5    7.6   10.1  239.8  967.3 v lookup.tag_memory_way[0].memory.regfile/rdata_out[36]
                            -91.4   slack (VIOLATED)

The worst hold paths are the BIST address into the same macro. The clock-tree
stage chose each SRAM's feed net by arrival alone, and the placement estimate
took that long wire as fast. Ten of the twelve SRAM buffers had a feed more
than 100 um away.

The clock-tree script now feeds each SRAM buffer from a tree net whose driver
lies within 40 um (the nearest one when none does), and global routing stops
after 5 iterations and leaves an overflow of up to 200 to the detailed router,
which must end without violations. Run 11 repeats the clock tree with these
changes.

Not run: detailed routing of runs 09 and 10.
