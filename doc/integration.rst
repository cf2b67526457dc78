==========================
op_cache integration notes
==========================

1 Placement and pins
====================

The block is a 2:1 rectangle, long edge south, placed so that its south edge
abuts the instruction cache and rename. The first flow run gave a core of
276.5 x 138.2 um inside a die of 285.1 x 142.6 um. The outline is fixed at RTL
freeze. All wide interfaces are on the south edge (681 pins). AHB-Lite,
clocks, reset and scan are on the north edge (124 pins), over its western
sixth.

The south pins follow the neighbours' port order. The groups are listed
below from west to east. Within every bus, bit 0 is the westmost pin.

.. list-table::
   :header-rows: 1
   :widths: 10 58 12 20

   * - Order
     - Pins
     - Count
     - Positions
   * - 1
     - ``fetch_data[255:0]``, ``fetch_parity[7:0]``, ``fetch_pc[47:0]``,
       ``fetch_valid``, ``fetch_ready``
     - 314
     - 1 to 314
   * - 2
     - ``redirect_pc[47:0]``, ``redirect_valid``, ``redirect_fence``,
       ``redirect_translated``
     - 51
     - 315 to 365
   * - 3
     - ``refetch_pc[47:0]``, ``refetch_valid``
     - 49
     - 366 to 414
   * - 4
     - For slots 0 to 3 in turn: ``op_data[64s+63:64s]``, ``op_flag[s]``,
       ``op_valid[s]``
     - 264
     - 415 to 678
   * - 5
     - ``op_credit[2:0]``
     - 3
     - 679 to 681

Fetch data enters at the south-west and ops leave at the south-east, so the
fetch and op buses do not cross inside the block. The neighbours' buses must
reach the same order without crossing outside it.

The north pins are listed below from west to east. The AHB-Lite group sits
above the register port in the north-west.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Order
     - Pins
     - Count
   * - 1
     - ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``haddr[11:0]``, ``hwdata[31:0]``,
       ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 88
   * - 2
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - 18
   * - 3
     - ``clk``, ``rst_n``
     - 2
   * - 4
     - ``scan_out[15:0]``
     - 16

The pin order file written from these lists is the reference for the exact
positions.

2 Clocks
========

The block takes two clocks, listed below. They are asynchronous to each
other, and the block assumes no ratio or phase between them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - Clock
     - Functional
     - Shift
     - Use
   * - ``clk``
     - 850 MHz (1.1765 ns)
     - 100 MHz
     - Core domain, all 12 macros, and the fetch, redirect, refetch and op
       interfaces
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - AHB-Lite register port

The I/O budgets are taken against the clock at the block's pin, and the
block's own insertion delay is inside them. The neighbours drive
``fetch_*`` and ``op_credit`` within 470 ps and ``redirect_*`` within 590 ps
of the clock edge, and take the block's outputs with 530 ps to spare. The
AHB-Lite ports have 1,250 ps on each side. Every input may change right
after the clock edge (minimum delay 0 ps), and the block repairs its own
hold. In the functional mode ``test_mode`` and ``scan_en`` are held at 0.

3 Reset sequencing
==================

``rst_n`` resets the core domain and is shared with the fetch unit and
rename. ``hresetn`` resets the fabric domain and follows the AHB-Lite
fabric. The chip applies them as follows.

* Both clocks run while a reset is asserted. ``rst_n`` stays low for at least
  4 ``clk`` cycles and ``hresetn`` for at least 2 ``hclk`` cycles.
* ``rst_n`` may be asserted at any time. ``hresetn`` is asserted at any time
  and released in step with ``hclk``.
* The two resets need no order. Each domain can be reset alone, and the
  other goes on working.
* After ``rst_n`` rises, the core domain leaves reset at the second rising
  edge of ``clk``, sweeps every tag invalid for 64 cycles, and raises
  ``fetch_ready`` at the 67th rising edge of ``clk`` after ``rst_n`` rose,
  or at the 66th after a redirect (interface specification, section 2.2).
  The fetch unit waits for ``fetch_ready`` and needs no count.
* A core-domain register access whose address phase falls in the first three
  ``hclk`` cycles after ``rst_n`` rises gets ERROR. From the sixth ``hclk``
  cycle on it is served. Software that polls ``STATUS`` after a core reset
  retries on ERROR.
* In test mode (``test_mode`` = 1), ``rst_n`` drives the core-domain reset
  directly, without its synchronizer.

4 Rename
========

Rename takes up to four ops a cycle and returns credits. Its obligations are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Obligation
     - Reason
   * - Hold an input buffer of ``RENAME_CREDITS`` = 16 ops, and take every
       op on the pins with its ``op_valid`` bit high
     - The interface has no ready signal. The block sends only against
       credits.
   * - Return one credit on ``op_credit`` for every op sent, 0 to 4 a cycle,
       including the ops it discards after a redirect and those on the pins
       in the redirect cycle
     - Only ``rst_n`` restarts the credit counter, so a credit not returned
       is lost for good.
   * - Never return more credits than ops outstanding, and never 5 to 7
     - Either is a protocol error, and the block's behaviour after it is
       undefined.
   * - Return a credit at most two cycles after its op was on the pins
     - A returned credit carries a new op two cycles later, so 16 credits
       sustain four ops a cycle only with such a return.
   * - On a redirect, discard the ops in its buffer and those on the pins in
       the redirect cycle, and follow the PC from the redirect target with
       each op's length (bit 62)
     - The block sends no op of the old stream after the redirect cycle. A
       refetch resumes the same stream at the marked op's PC, so the PC
       needs no change there.
   * - Decide at commit what an op with ``op_flag`` set means, and raise an
       illegal-instruction exception for an op with ``illegal`` set
     - A flagged op failed parity twice at one PC. The block neither stops
       nor traps. Only slot 0 can carry ``op_flag``.
   * - Take no meaning from ``op_data`` of a slot with ``op_valid`` low
     - Slots that are not valid hold stale or, after ``rst_n``, unknown
       data.

5 Fetch unit
============

The fetch unit presents windows from the instruction cache and drives the
redirect. Its obligations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Obligation
     - Reason
   * - Present the first window of a stream with ``fetch_pc`` = target PC,
       and every later window with its base, each 32 bytes after the last
     - The block takes the entry offset of a stream's first window from the
       PC and keeps it itself for every later window.
   * - Fetch sequentially from the last redirect or refetch, without branch
       prediction
     - The block and rename rely on a sequential op stream between two
       redirects.
   * - Drive ``fetch_parity[k]`` as the even parity of bytes 4k to 4k+3 of
       the window, as read from the instruction cache
     - A failing chunk marks the instructions that overlap it.
   * - Raise ``redirect_fence`` with the redirect that follows FENCE.I,
       SFENCE.VMA or a write of satp
     - The block then invalidates every line before the new stream, so no
       stale op is delivered.
   * - Drive ``redirect_translated`` on every redirect, 1 when fetch after it
       is translated (satp mode not Bare and privilege below M)
     - Lines are tagged with the mode, so a trap or return that switches
       mode without a fence cannot hit another program's ops.
   * - On ``refetch_valid``, restart the stream at ``refetch_pc``, unless it
       raises ``redirect_valid`` in the same cycle, when the redirect wins
     - The block has dropped every window accepted before the refetch.
   * - Treat every window presented in the cycle of a redirect or refetch,
       or before it, as dropped
     - The first window accepted after that cycle starts the new stream.
   * - When ``fetch_ready`` falls for an invalidation or a BIST, present the
       next sequential window as usual
     - These operations do not start a new stream.
   * - Raise no redirect before ``fetch_ready`` first rises after ``rst_n``
     - A redirect while the core domain is still in reset is lost. The
       first stream after reset is untranslated.

6 Register port
===============

Software uses 32-bit word accesses. Fabric registers (``CONTROL`` and
``INJECT``) answer with no wait state. Core registers answer after 4 to 6 wait
states, never more than 10, and with ERROR while the core domain is in reset.
To invalidate every line, software writes ``COMMAND.invalidate_all`` and polls
``STATUS.invalidate_busy`` until it reads 0. A BIST is run by writing
``COMMAND.bist_start`` and polling ``STATUS.bist_done``. It ends 643 ``clk``
cycles after the block has drained, and it leaves every line invalid, so the
cache refills afterwards. A write with both bits set runs only the BIST. An
injection is armed by writing 1 to its ``INJECT`` bit, and the bit reads 0
again once the injection has been applied. The error counters saturate at
0xFFFF and clear only with ``rst_n``. The register map is in the interface
specification.

7 Power and IR
==============

The block's static IR limit is 3% per rail at 1.25 times full-load power,
which is 2.4% at full-load power (15.1 mV at 0.63 V). It covers the drop from
the bumps over the block to its cell rails. Drops in the package and bumps
add to it and belong to the chip's own share of the supply budget.

The block's M8 and M9 mesh takes its supplies from bumps on a 50 um grid for
each rail, with VSS offset by half a pitch, about 15 of each over the block.
The chip places the block so that its mesh lines up with the chip's bump
grid.

The power figures below are estimates. The runs named beside them replace
them.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Estimate
     - Source of the final figure
   * - Macro power at full load
     - 5.5 mW
     - Enable rates of the ``workload`` run
   * - Macro power during a BIST run
     - 24.8 mW for the 640 cycles of the March run
     - IR run of the BIST case
   * - Standard-cell power at full load
     - Not estimated
     - Power run on the final netlist
   * - Idle and hit-stream standard-cell power
     - At most 15% and 50% of full load (targets)
     - Power runs on the final netlist

A BIST run enables all 12 macros every cycle, which the full-load case does
not cover. Its IR drop is reported with the full-load figure.

8 Hand-off views
================

The block is handed over with the views below. Each is built by the
repository's Makefile from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - View
     - Content
     - Status
   * - GDS
     - Final layout
     - ``build/flow/final.gds``
   * - LEF
     - Abstract with pins, obstructions and supply pins
     - ``build/flow/views/op_cache.lef``
   * - Liberty
     - Timing model of the block at the slow and fast corners, each written
       in a session with only its corner loaded
     - ``build/flow/views/op_cache_slow.lib``, ``op_cache_fast.lib``
   * - Netlist
     - Final Verilog netlist
     - ``build/flow/views/op_cache.v``
   * - SPEF
     - Extracted parasitics of the final layout, one file a corner
     - ``build/flow/views/op_cache_slow.spef``, ``op_cache_fast.spef``
   * - SDC
     - Constraints of the ``func`` mode as the views were timed; the
       ``shift`` mode is ``constraints/shift.sdc``
     - ``build/flow/views/op_cache.sdc``
   * - Pin order
     - Pin order of both edges (section 1)
     - ``flow/pin_order.txt``
   * - Power figures
     - Idle, hit-stream and full-load power
     - ``build/checks/power_ratios/power_ratios.rpt``
   * - BIST simulation
     - March C- on the final netlist
     - ``make bist-netlist-sim``

Every view is built by ``make signoff`` (or ``make final views
report-final checks``). Run 11 was the first to build them all.

The block has not been signed off yet.
