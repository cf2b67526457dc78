==========================
op_cache integration notes
==========================

op_cache is a hard block of 285.12 x 142.56 um in ASAP7, one copy for each
core, placed between the core's instruction cache and rename. Both
neighbours abut its south edge. It takes 32-byte fetch windows and sends up
to four decoded ops a cycle at 850 MHz, and it holds an AHB-Lite register
port on the fabric clock. Release 1.3 is handed off from run 38's routed
database. Unless a figure names another run, every figure below comes from
that database. Run 38 starts from the routed database of run 37, a clean
clone at commit 88b910e with ``flow/cts.tcl`` and ``flow/backend.tcl`` as at
de1d963, built through the ECO swap stage. Its tree stage sizes the clock
buffers and builds the balance chains as delay lines. That database was
taken through the hold-buffer ECO stage of commit 8bdf79d, which judges hold
at both corners, and then through fill, GDS, views, reports and ``make
signoff THREADS=8 SIGNOFF_JOBS=6`` in a clone at commit 36f378c. The ECO
stage placed 4 hold buffers (BUFx2, RVT) on the paths that missed hold at SS
in run 37, from ``op_credit[2:0]`` into ``queue.credits.return_q[2:0]`` and
from ``scan_in[10]`` into the scan input of ``op_store.fill.slot_end[2][2]``.
Run 39, one ``make signoff THREADS=8`` in a clean clone at commit e2fc43c,
rebuilt the same database with the same sign-off figures.
``signoff`` gives SIGNOFF PASS on run 38 (29 groups, lock included), and the
hit-stream power is still over its limit (section 9). Releases 1.0 (run 22),
1.1 (run 29) and 1.2 (run 36) came before it, and none of them is signed
off either.

1 Outline and placement
=======================

1.1 Outline
-----------

The block is a 2:1 rectangle with its long edge south. The core sits inside
the die with a margin of 4.32 um on the west and east and 2.16 um on the
south and north. The sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die (LEF ``SIZE``)
     - 285.12
     - 142.56
     - 40,646.7
   * - Core
     - 276.48
     - 138.24
     - 38,220.6

The block is placed in orientation R0, so that its south edge faces the
instruction cache and rename. Its origin must put the block's M5 tracks on
the top level's, or the pins cannot be reached (section 8.2). An origin on a
multiple of 8.64 um in x and y does that for the tracks of M1 to M9 and for
the 0.27 um cell rows. The die is 33 such steps wide and 16.5 high.

1.2 South edge
--------------

Every wide interface sits on the south edge, where the instruction cache and
rename abut. The pins follow the neighbours' port order from west to east,
and within every bus bit 0 is the westmost pin. The groups, their positions
in the pin order and the x range of their pin centres in run 38's database
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 14 16

   * - Group
     - Pins
     - Count
     - Positions
     - x (um)
   * - 1
     - ``fetch_data[255:0]``, ``fetch_parity[7:0]``, ``fetch_pc[47:0]``,
       ``fetch_valid``, ``fetch_ready``
     - 314
     - 1 to 314
     - 4.524 to 131.580
   * - 2
     - ``redirect_pc[47:0]``, ``redirect_valid``, ``redirect_fence``,
       ``redirect_translated``
     - 51
     - 315 to 365
     - 132.012 to 152.316
   * - 3
     - ``refetch_pc[47:0]``, ``refetch_valid``
     - 49
     - 366 to 414
     - 152.700 to 172.188
   * - 4
     - For slots 0 to 3 in turn: ``op_data[64s+63:64s]``, ``op_flag[s]``,
       ``op_valid[s]``
     - 264
     - 415 to 678
     - 172.620 to 279.372
   * - 5
     - ``op_credit[2:0]``
     - 3
     - 679 to 681
     - 279.804 to 280.620

The 681 pins are spread evenly over the edge on M5 tracks (0.048 um pitch),
so adjacent pins stand 8 or 9 tracks apart (0.384 or 0.432 um, 0.406 um on
average). Each pin is a 0.024 x 0.24 um rectangle on M5 at the die edge.
Fetch data enters at the south-west and ops leave at the south-east, so the
fetch and op buses do not cross inside the block. The neighbours' buses must
reach the same order without crossing outside it.

1.3 North edge
--------------

Resets, AHB-Lite and scan sit on the north edge over its western sixth,
above the register port, and ``clk`` sits over the clock spine between the
two data-macro columns. The groups and their x ranges in run 38's database
are listed below from west to east.

.. list-table::
   :header-rows: 1
   :widths: 8 62 10 20

   * - Group
     - Pins
     - Count
     - x (um)
   * - 1
     - ``rst_n``
     - 1
     - 4.476
   * - 2
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 88
     - 4.812 to 34.044
   * - 3
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - 34.380 to 45.468
   * - 4
     - ``clk``
     - 1
     - 147.756

The pins of groups 1 to 3 stand 7 M5 tracks apart (0.336 um). Every north
pin is the same 0.024 x 0.24 um M5 rectangle as on the south edge.

1.4 Layers
----------

Signals route on M2 to M7 inside the block and clocks on M4 to M7, and M8 and
M9 carry only power. The signal wire of run 38's database on each layer is
listed below. M1, M8 and M9 carry none.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Wire (um)
     - Share (%)
   * - M2
     - 126,536
     - 16.4
   * - M3
     - 243,305
     - 31.5
   * - M4
     - 179,347
     - 23.2
   * - M5
     - 103,181
     - 13.3
   * - M6
     - 110,855
     - 14.3
   * - M7
     - 10,269
     - 1.3
   * - Total
     - 773,493
     - 100.0

The abstract obstructs M1 to M9 over the whole core width and the full die
height, so the top level routes no wire over the block and reaches each pin
from outside the edge. The pin order file (``flow/pin_order.txt``) is the
reference for the order, and the placed pins file of the views gives every
pin's position.

2 Power and bump alignment
==========================

2.1 Supply pins
---------------

The supplies are the M9 straps of the block's mesh, listed below. Every strap
runs the core's height, from y = 2.151 to 140.409 um. The grid is the one of
run 19 (``flow/settings.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Pin
     - Layer
     - Straps
     - Strap centres (um)
   * - ``VDD``
     - M9
     - 22, 2.0 um wide
     - x = 12.25 + 12.5k, k = 0 to 21
   * - ``VSS``
     - M9
     - 22, 2.0 um wide
     - x = 6.00 + 12.5k, k = 0 to 21

There is no routing layer above M9, so the block takes its supplies from
bumps over it and from no top-level wiring.

2.2 Bump alignment
------------------

The IR analysis feeds each rail from bumps on a 50 um grid, VSS half a pitch
from VDD in x and in y, so that the two rails form one checkerboard of 25 um.
That array is centred on the die, which puts 18 bumps of each rail over the
block. A bump feeds the M9 strap of its rail under its pad at three points
7 um apart along the strap. The bump centres, in block coordinates, are
listed below. ``scripts/bump_sources.tcl`` writes the feed points of the
sign-off configuration from the grid database.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 12 12

   * - Rail
     - Bump x (um)
     - Bump y (um)
     - Bumps
     - Feed points
   * - ``VDD``
     - 30.06, 80.06, 130.06, 180.06, 230.06, 280.06
     - 8.78, 58.78, 108.78
     - 18
     - 54
   * - ``VSS``
     - 5.06, 55.06, 105.06, 155.06, 205.06, 255.06
     - 33.78, 83.78, 133.78
     - 18
     - 54

VSS takes the west column of the array and VDD the east one, because only
there does a strap of the bump's own rail lie under the pads at the block's
edges. The chip's bump array must line up with these positions. The drop
measured for this alignment and for the array moved by half a pitch is given
below, each with the database and the tag-macro power it was measured with.
Both databases have straps every 12.5 um on M8 and M9, and M5 and M6 straps
every 1.08 um over the tag macros.

.. list-table::
   :header-rows: 1
   :widths: 40 20 16 12 12

   * - Case
     - Database
     - Tag macro (mW)
     - VDD
     - VSS
   * - Alignment above, 18 bumps each
     - run 38
     - 0.75
     - 2.2569 %
     - 0.8564 %
   * - Alignment above, 18 bumps each
     - run 25
     - 0.60
     - 2.1993 %
     - 1.1333 %
   * - Array moved 25 um east (VSS: 15 bumps land)
     - run 25
     - 0.60
     - 1.2997 %
     - 2.9597 %
   * - Array moved 25 um north (18 bumps each)
     - run 25
     - 0.60
     - 2.0663 %
     - 1.1144 %

The figures are ``signoff``'s ir group at the full-load power of its
``workload`` run, with each data macro at 0.31 mW. Run 38 takes each tag
macro at 0.75 mW, which is its 1.2 mW at the enable rate of 0.625 in section
10.3 of the specification. Run 25 took 0.60 mW. On run 38 both rails peak at the
first tag macro (``lookup.tag_memory_way[0]``, at 8.5, 126.24 um). The
shifted cases were run in run 25's clone with the feed points that
``scripts/bump_sources.tcl`` writes for ``BUMP_SHIFT`` of "25 0" and "0 25",
and they were not run again on run 38's database. On run 25 VDD stays within
the limit in all three cases. With the array moved east three VSS bumps lie
over no VSS strap, and VSS misses (2.9597 % at the first tag macro), so chip
integration must keep the alignment above or one moved north.

2.3 IR share
------------

The block's static IR limit is 3% per rail at 1.25 times full-load power,
which is 2.4% at full-load power: 16.8 mV of the 0.70 V supply that
``signoff``'s IR analysis takes (15.1 mV at the slow corner's 0.63 V). It covers the drop from
the bumps over the block to its cell rails. Drops in the package and bumps
add to it and belong to the chip's own share of the supply budget. A BIST run
enables the four tag macros and two data macros in every cycle, which the
full-load case does not cover.

2.4 Power figures
-----------------

The power figures of run 38 are given below for the three windows of the
bench, from ``scripts/power_ratios`` on the routed netlist with its SPEF and
built clock tree. Full load is the miss stream, idle is rename stalled with
the queue full, and the hit stream has every window hitting with the decoder
idle. The figures are standard-cell power in mW, and the SRAM column is the
estimate of the specification (section 10.3) scaled by the enable rates
counted in each window.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 14

   * - Window
     - Cycles
     - Clock, TT
     - Registers, TT
     - Logic, TT
     - Cells, TT
     - Cells, SS
     - SRAM estimate
   * - Full load
     - 4,500
     - 4.039
     - 3.535
     - 7.333
     - 14.907
     - 12.126
     - 5.500
   * - Idle
     - 600
     - 1.633
     - 0.197
     - 0.020
     - 1.850
     - 1.766
     - 0.000
   * - Hit stream
     - 271
     - 2.987
     - 2.178
     - 4.634
     - 9.799
     - 8.061
     - 5.647

Idle is 12.4% of full load at TT (limit 15%), and the hit stream 65.7%
(limit 50%). Only TT is judged. At SS idle is 14.6% and the hit stream
66.5%. Every window draws less standard-cell power than in release 1.2
(run 36), at TT and at SS. The saving is in the clock network, which takes
4.039 mW in full load at TT against 5.166 mW, while the logic rises from
7.188 to 7.333 mW. ``signoff`` reads 58.69 mW for the full-load window at
TT, because it adds the kit Liberty's power of the 12 macros. The static
drop that it computes from that power is 2.2569% on VDD and 0.8564% on VSS
with the alignment of section 2.2, which is 2.82% and 1.07% at 1.25 times
full load against the 3% limit.

3 Clocks and resets
===================

3.1 Clocks
----------

The block takes the two clocks below. They are asynchronous to each other,
and the block's function assumes no ratio or phase between them. The wait
states in section 8.2 of the interface specification and the ``hclk`` edges
in its section 11.1 are given for the functional frequencies below. Both
clocks must run while either domain is out of reset, because an access to a
core register waits for the core domain and the release of a core reset
returns through the fabric domain. The insertion delay is the clock tree
path of the Liberty models of run 38's database, from the clock pin to the
registers, at the rising edge (section 8.1).

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 18 18 24

   * - Clock
     - Functional
     - Shift
     - Insertion at SS (ps)
     - Insertion at FF (ps)
     - Domain
   * - ``clk``
     - 850 MHz (1.1765 ns)
     - 100 MHz
     - 360.3 to 652.5
     - 226.0 to 369.9
     - Core domain, all 12 macros, fetch, redirect, refetch and op
       interfaces
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - 116.2 to 125.4
     - 68.6 to 74.8
     - AHB-Lite register port

At TT the insertion is 274.1 to 469.9 ps for ``clk`` and 85.7 to 91.9 ps for
``hclk``. The ``clk`` range is wider than release 1.2's (415.6 to 617.5 ps
at SS in run 36). Run 38's tree sizes its clock buffers and balances the
units with delay lines in place of the balance chains. The final report on
run 38's database, which counts a BUFx2 driver on the clock pin and the 5%
derates, reads a mean ``clk`` arrival of 643.1 ps at SS and 357.5 ps at FF
(``hclk`` 174.0 and 94.5 ps). ``signoff`` reads 643.3, 458.8 and 357.5 ps for
``clk`` at SS, TT and FF (``hclk`` 174.0, 122.6 and 94.5 ps).

3.2 Core-domain reset
---------------------

``rst_n`` resets the core domain. It is shared with the fetch unit and
rename, and it may be asserted at any time, with both clocks running. A pulse
of any length, even shorter than a ``clk`` cycle, resets the core domain.
When it is asserted while ``hresetn`` stays high, the
block behaves as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port or state
     - During and after the core reset
   * - ``fetch_ready``, ``op_valid``, ``refetch_valid``
     - Fall as soon as ``rst_n`` falls, without waiting for a clock edge
   * - ``fetch_ready`` after the release
     - The core domain leaves reset at the second rising edge of ``clk``
       after ``rst_n`` rises, sweeps every tag invalid for 64 cycles, and
       raises ``fetch_ready`` at the 67th rising edge
   * - ``fetch_valid``, ``redirect_valid``, ``op_credit``
     - Ignored. A redirect during the reset is lost.
   * - Credit counter
     - Restarts at ``RENAME_CREDITS`` (16), since rename shares ``rst_n``
   * - Counters, ``BIST_FAIL``, ``bist_done``
     - Cleared. A BIST or sweep in progress is abandoned.
   * - AHB-Lite access to a core register
     - ERROR during the reset and at the first three ``hclk`` edges after
       ``rst_n`` rises. Served from the sixth, seventh, eighth or ninth
       edge on, by the length of the pulse and whether a core-register
       access was waiting (interface specification, section 11.1).
   * - AHB-Lite access to ``CONTROL`` or ``INJECT``
     - Served as usual. An armed injection is applied after the reset.

In test mode (``test_mode`` = 1) ``rst_n`` drives the core-domain reset
directly, without its synchronizer. It then resets the core domain only when
it is low at a rising edge of ``clk``, and ``fetch_ready`` rises at the 65th
rising edge of ``clk`` after ``rst_n`` rises, two edges earlier than in the
functional mode.

3.3 Fabric-domain reset
-----------------------

``hresetn`` resets the fabric domain. It is asserted at any time for at
least 2 ``hclk`` cycles and released in step with ``hclk``, as AHB-Lite
requires. When it is asserted while ``rst_n`` stays high, the block behaves
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port or state
     - During the fabric reset
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - 1, OKAY and 0. No transfer is accepted.
   * - ``CONTROL``, ``INJECT``
     - Reset values. The core domain follows ``cache_enable`` = 1 within 3
       ``clk`` cycles.
   * - Core domain
     - Keeps running. Windows, ops, credits, refetches, counters, a BIST and
       a sweep go on unchanged.
   * - First access after the release
     - Served in the first ``hclk`` cycle after ``hresetn`` rises

The two resets need no order. Each domain can be reset alone while the other
goes on working.

4 Port budgets
==============

The functional constraints give each port the external delay below. Every
delay counts from the mean clock arrival at the block's registers, not from
the clock pin, so a neighbour whose registers are clocked at the same time
as the block's sees exactly these budgets. In run 38 the ``clk`` port
registers are clocked within 36.9 ps of that mean at SS (44.2 ps at TT and
50.8 ps at FF), against the 58.8 ps (5% of the period) that ``signoff``
allows, and the ``hclk`` port registers within 2.5 ps. The minimum delay is
0 ps on every port, and the block repairs its own hold. Setup uncertainty
(25 ps) is taken off the time left inside.

.. list-table::
   :header-rows: 1
   :widths: 38 12 18 16 16

   * - Ports
     - Clock
     - Direction
     - External (ps)
     - Inside (ps)
   * - ``fetch_valid``, ``fetch_pc``, ``fetch_data``, ``fetch_parity``,
       ``op_credit``
     - ``clk``
     - input
     - 470
     - 681.5
   * - ``redirect_valid``, ``redirect_fence``, ``redirect_translated``,
       ``redirect_pc``
     - ``clk``
     - input
     - 590
     - 561.5
   * - ``fetch_ready``, ``refetch_valid``, ``refetch_pc``, ``op_valid``,
       ``op_flag``, ``op_data``
     - ``clk``
     - output
     - 530
     - 621.5
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - input
     - 1,250
     - 1,225
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - output
     - 1,250
     - 1,225

Every input is driven by a BUFx2_ASAP7_75t_R and every port carries 5 fF.
Cells and nets are derated 5% early and late, and the macros 10%. Hold
uncertainty is 8 ps. ``rst_n``, and in the functional mode ``scan_in`` and
``scan_out``, are bounded to one core period (1,176.5 ps) without clock
latency and have no hold check, and so is every crossing between ``clk``
and ``hclk``. In the functional mode ``test_mode`` and ``scan_en`` are held
at 0. In the shift mode both are 1, both clocks run at 10 ns, and every
port has 3,000 ps outside.

5 Scan
======

Every flop but the two flops of the reset synchronizer is a scan flop, in 16
chains stitched by placement. The chains of run 38's database are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Scan flops each
     - Ports
   * - 0 to 14
     - ``clk``
     - 623 to 624
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``hclk``
     - 55
     - ``scan_in[15]``, ``scan_out[15]``

That is 9,408 scan flops. Chains 0, 1, 3, 5, 7, 9, 11 and 13 hold 624 and the
other core chains 623. No chain mixes the two clock domains, and chain 15
holds every ``hclk`` register. Shift runs at 100 MHz on both clocks with
``test_mode`` and ``scan_en`` at 1, so a full load of a core chain takes
6.24 us. Every scan flop (SDFHx1) has only an inverting output, so each stage
inverts its data, and the test patterns must follow each chain's polarity. The
scan shift simulation passed on all 16 chains of run 38's netlist.

6 Neighbours
============

6.1 Rename
----------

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

Rename may hold a credit back for any number of cycles, for example while it
stalls. The block then keeps its ops in the queue, and with the counter at
zero and the queue full it lowers ``fetch_ready`` (interface specification,
sections 4.3 and 4.4). It sends four ops a cycle only while every credit
returns at most two cycles after its op was on the pins, because a returned
credit carries a new op two cycles later.

6.2 Fetch unit
--------------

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
   * - After ``rst_n``, raise a redirect no earlier than the third rising
       edge of ``clk`` after ``rst_n`` rises
     - A redirect sampled while the core domain is still in reset, up to the
       second edge, is lost. One during the sweep that follows is taken and
       sets the first stream's translation mode (interface specification,
       sections 2.2 and 11.1). Without one the first stream is
       untranslated.

7 Register port
===============

Software uses 32-bit word accesses. Fabric registers (``CONTROL`` and
``INJECT``) answer with no wait state, and core registers after 4 to 7 wait
states, never more than 10. The registers that run the BIST and the parity
injection are listed below. The full register map is in the interface
specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 50

   * - Offset
     - Register
     - Fields
     - Use
   * - 0x004
     - ``COMMAND``
     - ``invalidate_all`` (0), ``bist_start`` (1)
     - Write 1 to drain the block, then sweep every tag invalid or run the
       BIST. With both bits set only the BIST runs.
   * - 0x00C
     - ``STATUS``
     - ``invalidate_busy`` (0), ``bist_busy`` (1), ``bist_done`` (2),
       ``bist_fail`` (3)
     - Polled for the end of an operation. ``bist_fail`` is the OR of
       ``BIST_FAIL``.
   * - 0x010
     - ``BIST_FAIL``
     - ``fail`` (11:0)
     - Bits 0 to 3 are tag ways 0 to 3. Bit 4+2w+h is the data macro of way
       w and half h. Held until the next accepted ``bist_start``.
   * - 0x008
     - ``INJECT``
     - ``fetch_arm`` (0), ``store_arm`` (1), ``queue_arm`` (2),
       ``fetch_chunk`` (10:8), ``store_op`` (14:12)
     - Write 1 to an arm bit to flip one parity bit at its source once. The
       bit reads 0 again once the injection has been applied.

The BIST runs March C- after the drain in four passes of 640 cycles, one
for each way. The pass of a way enables the four tag macros and that way's
two data macros in every cycle. ``bist_done`` rises 2,563 ``clk`` cycles
after the block has drained, every line is then invalid, and the cache
refills. ``fetch_ready`` stays low for the whole operation and rises one or
two cycles after ``bist_done`` (interface specification, section 10.2).
The injections exercise the error path. ``fetch_arm`` marks the
instructions of the next window accepted, ``store_arm`` marks an op at the
next hit on its line, and ``queue_arm`` has the oldest op of the next queued
group refetched. Each counts in its own error counter. The counters saturate
at 0xFFFF and clear only with ``rst_n``.

8 Hand-off views
================

``make views`` writes the views below into ``build/flow/views``, each in an
OpenROAD session of its own on the final database (``build/flow/final.odb``),
after ``make final`` has written the GDS. In run 38 the views were built this
way on 8 threads, one session after another. The sessions took 38 s
(layout), 46, 52 and 50 s (SS, TT and FF models), and 47 and 41 s (func and
shift constraints), 4.6 minutes in all.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Made by
   * - GDS
     - ``build/flow/final.gds``
     - ``make final``, streamed by KLayout from the final DEF. The SRAM and
       register file cells have no layout in the kit and stay empty.
   * - LEF
     - ``op_cache.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: the signal and supply
       pins, and an obstruction over the core on every occupied layer
   * - Liberty
     - ``op_cache_SS.lib``, ``op_cache_TT.lib``, ``op_cache_FF.lib``
     - ``write_timing_model``, one session for each corner with only that
       corner's libraries loaded, from the SPEF below and
       ``op_cache_model.sdc``
   * - Model constraints
     - ``op_cache_model.sdc``
     - ``constraints/func.sdc`` less its ``set_driving_cell`` line, written
       at build time
   * - Netlist
     - ``op_cache.v``, ``op_cache_physical.v``
     - ``write_verilog``, without and with the physical-only cells (459,680
       fillers and 4,762 taps, and no decaps)
   * - SPEF
     - ``op_cache_SS.spef``, ``op_cache_TT.spef``, ``op_cache_FF.spef``
     - One OpenRCX extraction with the kit's rules (52,157 nets extracted,
       52,024 of them written with parasitics). The kit has one set of
       rules, so the three files are equal.
   * - SDC
     - ``op_cache_func.sdc``, ``op_cache_shift.sdc``
     - ``write_sdc`` after reading each mode's constraints at SS with the
       SPEF, as sign-off reads them, so the port budgets name their reference
       register
   * - Pin order
     - ``op_cache_pin_order.txt``
     - A copy of ``flow/pin_order.txt``
   * - Placed pins
     - ``op_cache_pins.txt``
     - Each signal pin's edge, order from west to east, layer and centre,
       from the final database

The models are written without a driving cell on the ports, because
``write_timing_model`` would count the driver of the clock pin into every
arc. In flat timing of run 38's database at SS, set up as in section 8.1,
the BUFx2 drivers of ``constraints/func.sdc`` add 96.8 ps to the latest
output of ``op_data[0]`` and 62.6 ps to the hold of ``fetch_data[0]``. The
drivers of ``clk`` and ``hclk`` alone add 96.8 ps and 97.1 ps, and the
driver of ``fetch_data[0]`` itself takes 34.5 ps of that hold back. On the
run 15 database the BUFx2 driver had added 51 ps and 15 ps.

8.1 Liberty models against flat timing
--------------------------------------

Each model was compared with flat timing of the same database at the same
corner by ``make compare-views`` (``scripts/compare_views``), which writes
``build/flow/reports/compare_views.rpt``. On run 38's views it took 109 s on
4 threads. OpenSTA read the model in a wrapper with propagated clocks, input
delays of 0 ps and 5 fF on every output. The flat session in OpenROAD read
that corner's libraries, the model's constraints and the views' SPEF, with
the port delays taken against the clock pin. Setup and hold are the values a
check takes from the clock edge at the block's ``clk`` or ``hclk`` pin, so a
negative setup lets data arrive after that edge. Clock uncertainty is left
out on both sides. Setup, hold and the latest output take the larger of rise
and fall, and the earliest output the earlier.

The inputs are compared below. ``redirect_pc`` reads no register, since the
new stream's PC comes from ``fetch_pc``, so neither the model nor flat timing
has a check on it, and ``redirect_valid`` stands for the redirect.

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Port
     - Corner
     - Model setup (ps)
     - Flat setup (ps)
     - Model hold (ps)
     - Flat hold (ps)
   * - ``fetch_data[0]``
     - SS
     - -382.6
     - -352.0
     - 467.6
     - 497.8
   * - ``fetch_data[255]``
     - SS
     - -362.4
     - -331.6
     - 425.5
     - 458.2
   * - ``redirect_valid``
     - SS
     - -199.5
     - -159.9
     - 408.8
     - 444.0
   * - ``hwdata[0]``
     - SS
     - 150.2
     - 167.5
     - 42.3
     - 52.5
   * - ``fetch_data[0]``
     - TT
     - -292.3
     - -270.0
     - 351.2
     - 373.3
   * - ``fetch_data[255]``
     - TT
     - -279.1
     - -256.6
     - 324.4
     - 348.1
   * - ``redirect_valid``
     - TT
     - -133.5
     - -106.3
     - 291.7
     - 317.0
   * - ``hwdata[0]``
     - TT
     - 89.8
     - 101.8
     - 39.5
     - 46.9
   * - ``fetch_data[0]``
     - FF
     - -239.5
     - -221.9
     - 283.0
     - 300.5
   * - ``fetch_data[255]``
     - FF
     - -228.1
     - -210.4
     - 264.9
     - 283.5
   * - ``redirect_valid``
     - FF
     - -95.4
     - -74.4
     - 222.8
     - 242.3
   * - ``hwdata[0]``
     - FF
     - 57.0
     - 66.1
     - 35.5
     - 41.3

The outputs are compared below as the latest and earliest arrival at the pin
after the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 20 10 17 17 18 18

   * - Port
     - Corner
     - Model latest (ps)
     - Flat latest (ps)
     - Model earliest (ps)
     - Flat earliest (ps)
   * - ``op_data[0]``
     - SS
     - 884.4
     - 928.9
     - 869.2
     - 798.3
   * - ``op_data[255]``
     - SS
     - 773.4
     - 812.4
     - 772.1
     - 704.4
   * - ``op_valid[0]``
     - SS
     - 1005.9
     - 1057.5
     - 994.1
     - 754.8
   * - ``hrdata[0]``
     - SS
     - 274.2
     - 288.5
     - 268.9
     - 244.2
   * - ``op_data[0]``
     - TT
     - 627.1
     - 658.7
     - 624.4
     - 574.7
   * - ``op_data[255]``
     - TT
     - 556.8
     - 584.9
     - 556.1
     - 509.0
   * - ``op_valid[0]``
     - TT
     - 730.9
     - 768.5
     - 709.3
     - 538.5
   * - ``hrdata[0]``
     - TT
     - 188.8
     - 198.7
     - 187.0
     - 170.7
   * - ``op_data[0]``
     - FF
     - 484.6
     - 509.1
     - 483.1
     - 445.1
   * - ``op_data[255]``
     - FF
     - 435.2
     - 457.3
     - 434.1
     - 398.5
   * - ``op_valid[0]``
     - FF
     - 570.4
     - 600.1
     - 545.7
     - 416.7
   * - ``hrdata[0]``
     - FF
     - 141.3
     - 148.9
     - 140.9
     - 129.2

``write_timing_model`` sets the derates aside while it builds a model. With
the derates also removed from the flat session, every input above matches its
model to 0.0 ps, and every latest output to 1.2 ps. The models therefore lack
the 5% OCV of the paths inside the block. Flat setup is 17.3 to 39.6 ps larger
than the model's at SS and 9.1 to 21.0 ps larger at FF, flat hold 10.2 to
35.2 ps and 5.8 to 19.5 ps, and the latest outputs come 7.6 to 51.5 ps later.
A model also keeps only the latest path to each output, so its earliest
arrival is late. At FF it is 11.8 to 38.0 ps later than flat timing on
``op_data`` and ``hrdata``, and 129.0 ps later on ``op_valid[0]``, whose
latest path starts at the reset synchronizer and its earliest at the queue's
head register. A top level that times this block through its models must allow
these margins, above all for hold at the receivers of ``op_valid``, or time
the block flat with its netlist and SPEF.

Read with ideal clocks, OpenSTA moves the block's clock pin earlier by the
model's insertion delay (360.3 ps for setup and 652.5 ps for hold at SS), so
the figures above hold for a top level with propagated clocks.

8.2 LEF pins against the pin order
----------------------------------

``make compare-views`` also compares every signal pin of the LEF with the pin
order file. In run 38's abstract all 805 pins are present, 681 on the south
edge and 124 on the north, each at the die edge on M5. Sorted from west to
east, each edge's pins equal the file's order at every position, with no pin
missing, added or out of place. The supply pins ``VDD`` and ``VSS`` are 22 M9
shapes each.

The run 15 abstract was also placed in a small top level in OpenROAD with 19
nets to ``clk``, ``fetch_data[7:0]``, ``op_data[7:0]``, ``hwdata[0]`` and
``hrdata[0]``. With the block at (8.64, 17.28) um the router found an access
point on every pin and finished with no violation. With the block 0.02 um off
that grid in x it found no access point for ``clk`` (DRT-0073), which is why
the origin must keep the M5 tracks (section 1.1).

9 Known limitations
===================

Release 1.3 and main are not signed off. In run 38 ``signoff`` gives SIGNOFF
PASS with setup +18.02 ps at SS and hold +6.08 ps at FF in both modes, so hold
meets the 5 ps margin aimed at for a top-level extraction. Hold at SS is
+8.37 ps (run 36: +33.18 ps). The hold-buffer stage still works to its 1.0 ps
target (``runs/31_hold_margin.rst``), now at SS and FF alike, so that margin is
what run 38's ECO stages left rather than a target of the flow. The top should
allow for the block's hold margin of 6.08 ps at FF. The ``clk`` sinks spread
over 277.2 ps at SS (run 36: 191.9 ps), and run 38 carries 1,844 hold
buffers against run 36's 1,262, 534 of them at macro pins, where run 36 had
none. The project's power-ratio check still fails on run 38: the hit stream
costs 65.7% of full load against at most 50% (TT), and idle 12.4% within its
15%. Three attempts have missed that limit, the last a trial of lines held
at the data macro outputs (``runs/30_single_registration.rst``), and the
miss stands in ``signoff/pending``.

Release 1.0 (run 22, tagged ``v1.0``) is not signed off either. It is
``make signoff`` in a clean clone with two detailed-routing passes and the
ECO stage. Its main misses are listed below with run 22's figures. The list
describes release 1.0 only. On run 38 every item of it passes but the power
ratios: setup and hold as above, no pin over the slew limit, clock slew
38.2 ps at TT, no router violation, short or open, no marker in a judged DRC
rule, and the static IR drop of section 2.2.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.0 figure (run 22)
   * - Setup, func, SS
     - -4.3 ps on 4 of 21,398 endpoints, TNS -13.4 ps, at the enables of the
       queue's bank gates
   * - Hold, both modes
     - -0.15 ps at FF on one scan input of the register port
   * - Slew
     - 6 pins over the 320 ps limit at SS (worst 353.2 ps)
   * - Clock slew
     - 105.06 ps against 60 ps at TT on 100 of 9,409 clock pins
   * - Routing and LVS
     - 6,214 router violations after two passes, and 300 shorts in the
       layout's connectivity, VDD to VSS among them. Run 23 took the same
       global route to 15 violations in 8 passes and was stopped.
   * - DRC
     - 9 rules fail in the 87 windows drawn, in the south band below the
       channels
   * - Static IR drop
     - 2.9479% on VDD (VSS 1.8119%) against 2.4%, with the bumps of
       section 2.2
   * - Power ratios
     - Hit-stream power is 66.2% of full load against at most 50% (TT).
       Idle is 13.3%, within its 15%.

In release 1.0, removal, recovery, port skew, equivalence of the routed
netlist with the RTL, the gate-level bench and the memory BIST on the final
netlist all pass.

Run 25, after release 1.0, routes to the end and passes routing, DRC, LVS,
static IR (VDD 2.1993%), clock slew (41.8 ps) and signal slew. Run 26 also
passes port skew (44.8 ps at SS) and misses hold by 9.5 ps at FF on one input
path, and its hit stream costs 66.7% of full load
(``runs/26_port_branches.rst``). ``make compare-views`` on run 26's views took
198 s on 2 threads: the models and flat timing without the derates agree
within 1.1 ps, and all 805 LEF pins match the pin order. The table above is
release 1.0's (run 22), and every other table of these notes gives run 38's
figures unless it names another run. Runs 28, 29, 36 and 38 route to the end
as run 26 does, and their ECO stages close hold.

The views carry further limits. The SRAM and register file macros have a
typical Liberty view only, so every timing figure through them rests on it
and is an estimate. The Liberty models omit the derates and keep only the
latest path to each output (section 8.1). The three SPEF files are one
extraction. The GDS holds no layout for the macros. Release 1.0's timing, IR
and routing figures come from a database whose detailed routing stopped
after its second pass. Releases 1.1, 1.2 and 1.3 take theirs from the
databases of runs 29, 36 and 38, all routed to the end as run 28's was.
