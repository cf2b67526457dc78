======================
op_cache specification
======================

1 Design
========

The op_cache block sits between the instruction cache and rename of one core
of a radiation-tolerant RV64GC processor. It accepts 32-byte fetch windows,
looks each window up in a cache of decoded ops, and sends up to four 64-bit
decoded ops a cycle to rename. On a hit the ops come from the cache and the
decoder stays idle. On a miss the decoder takes the window four instructions a
cycle, and its ops go on to rename while they fill a cache line. The block runs
at 850 MHz (1.1765 ns) at the slow corner, so four ops a cycle on hits are
3.4 G ops/s.

The fetch unit does not predict branches. It fetches sequential windows from
the last redirect, so every window is used from its entry offset to its end and
the op stream between two redirects is strictly sequential. The block and
rename both rely on this.

Parity errors are not fatal. The block follows the deferred error marking of
"Techniques to Reduce the Soft Error Rate of a High-Performance
Microprocessor" (section 4.2). An op whose source fails parity is marked
possibly incorrect and moves in order with the others. Ops older than it are
still delivered. When it becomes the oldest op it is dropped and refetched. A
marked op that a branch redirect flushes first raises nothing, in the same way
as the wrong-path instructions of section 4.3.1 of that paper.

The block is implemented in ASAP7 as one flat level named ``op_cache``. Its
ports, op format and register map are specified in the interface
specification. The two module parameters are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Parameter
     - Default
     - Meaning
   * - ``QUEUE_DEPTH``
     - 24
     - Entries of the decoded-op queue, 16 to 32. It is set once after the
       first synthesis (section 7).
   * - ``RENAME_CREDITS``
     - 16
     - Depth of rename's input buffer, and the credit count after ``rst_n``.

2 Units
=======

The block has the units below, one module per file. The top module
``op_cache`` instantiates them and one clock gate per unit.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Modules
     - Contents
   * - Fetch buffer
     - ``fetch_buffer``
     - Four entries, each a 32-byte window with its 8 parity bits, PC and
       entry offset.
   * - Decoder
     - ``decoder``
     - Instruction boundaries across two windows, expansion of compressed
       instructions, four decoders and op parity generation.
   * - Decoded-op cache
     - ``tag_lookup``, ``op_cache_array``
     - Four tag macros and eight data macros, tag compare and way select,
       three line registers, the aligner, the fill buffer and pseudo-LRU
       replacement.
   * - Decoded-op queue
     - ``op_queue``
     - ``QUEUE_DEPTH`` entries with four writes and four reads a cycle, the
       head registers that drive the op pins, and the credit counter.
   * - Error and redirect control
     - ``error_control``
     - Marks, head PC, flush, line invalidation, refetch and retry state.
   * - Register port
     - ``register_port``, ``memory_bist``
     - AHB-Lite registers, error counters, parity injection and the March C-
       controller over all 12 macros.

Macros, clock gates and synchronizers sit behind wrappers: ``tag_memory``
(one ``fakeregfile_64x64``), ``data_memory`` (one ``fakeram7_64x256``),
``clock_gate`` (``ICGx1_ASAP7_75t_R``), ``synchronizer`` (two flops) and
``reset_synchronizer``. Shared types are in the package ``op_cache_pkg``.

3 Pipeline
==========

3.1 Hit path
------------

A hit follows the stages below. Cycle 0 is the cycle in which ``fetch_valid``
and ``fetch_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - The window is captured into the fetch buffer entry at the tail.
   * - 1
     - The window's eight chunks are checked for parity. All four tag macros
       are read at set ``pc[10:5]``.
   * - 2
     - Each way's PC tag, valid bit, entry offset and mode are compared and
       its tag parity is checked. The window's second line, if it needs one,
       is found by the first line's end offset. The hit ways, the set and the
       window's end offset are registered.
   * - 3
     - Only the hitting way's two data macros are enabled, at the same set.
   * - 4
     - The 512-bit line is selected by the registered hit way. Its eight ops
       are checked for parity, and it is loaded into a free line register.
   * - 5
     - The aligner takes the next four ops in order across the three line
       registers. They are written to the queue, or bypassed into the head
       registers when the queue is empty and credits allow.
   * - 6
     - The ops are at the pins.

The six-cycle bound is met with no cycle to spare, so the bypass in cycle 5 is
required. The latency counts the cycles from the acceptance of the window to
its first ops at the pins, without contention. The timing of each cycle is
budgeted in section 11.

3.2 Windows and entry offsets
-----------------------------

Windows are handled strictly in order. The ops of a window enter the queue
only after every op of the window before it. A lookup can start every cycle.

The entry offset is the halfword at which decoding of a window starts. For the
first window after a reset, redirect or refetch it is ``fetch_pc[4:1]``. For a
later window it is 1 when the previous window's last instruction straddles
into it, and 0 otherwise. After a hit the block takes it from the end offset
of the window's last line, which is registered in cycle 2 in time for the next
window's compare. After a miss it is known only when the decoder has issued
the miss window's last instruction. A lookup that reaches cycle 2 before then
keeps its tag words and computes its hits for both possible entry offsets. It
reads the data macros once the decoder reports the offset, and the tag macros
are not read again.

A hit whose ops cannot yet enter the queue waits in its line register, and the
lookup pipeline stalls behind it without reading a macro again. A window that
needs two lines finds both in one tag read, and their data are read in
consecutive cycles. A window with a failing fetch chunk is treated as a miss,
so that its instructions are decoded and marked.

3.3 Miss path
-------------

A miss is known at the end of cycle 2. It is a window for which a needed line
is absent, a fetch chunk failed parity, or the cache is disabled. The decoder
then takes the window from the fetch buffer. It finds up to four instruction
starts a cycle, expands compressed instructions, decodes them, and adds op
parity. An instruction that straddles into the next window is the last
instruction of its own window. It needs the first halfword of the next window,
whose entry offset is then 1. A decoder group never mixes the instructions of
a window's two lines.

Decoded ops enter the queue in order and are also collected in the fill
buffer. The fill buffer holds two lines, the one being collected and the one
waiting to be written, so that the decoder runs four-wide under full load. The
decoder stalls while both are occupied. A window with a marked op is not
filled, and a flush discards every fill in progress. The decoder's depth is
set by its RTL. A miss adds that depth to the hit path, and no requirement
bounds it.

Full load is a miss stream of windows of eight 32-bit instructions. The
decoder then issues four ops a cycle, a line is completed every other cycle,
and one fill lands every other cycle.

3.4 Line registers and aligner
------------------------------

Three line registers feed the aligner. Each holds one line of up to eight ops,
with a mark bit per op from the parity check in cycle 4. The aligner takes the
next four ops in order across the three registers, so lines shorter than eight
ops still give four ops a cycle.

Three registers are needed because a data read issued in cycle 3 delivers its
line one cycle later. A line of one op empties its register in the cycle in
which the aligner reaches it, so the line after next must already be held.
With two registers, windows of nine ops (lines of 8 and 1) gave 3.6 ops a
cycle. With three, the aligner takes four ops every cycle as long as the lines
average four or more ops.

3.5 Queue, head registers and credits
-------------------------------------

The queue is a circular buffer with head and tail pointers. Its first row is
the set of head registers, which drive ``op_valid``, ``op_flag`` and
``op_data`` directly. Ops from the aligner or the decoder are written at the
tail, up to four a cycle. When the queue is empty and credits allow, they are
loaded straight into the head registers.

The credit counter holds ``RENAME_CREDITS`` after ``rst_n``. It falls by the
number of ops sent and rises by the credits returned on ``op_credit``, which
are registered before use. The head registers load at most as many ops as the
counter and the registered return together allow. The credit loop therefore
runs as shown below, for ops on the pins in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - t
     - Ops are on the pins. The counter was reduced when they were loaded.
   * - t+1
     - Rename returns their credits, at the earliest.
   * - t+2
     - The credit register holds them. The head registers load new ops using
       the counter plus the register.
   * - t+3
     - The ops sent with those credits are on the pins.

A credit that rename returns d cycles after its op was on the pins carries a
new op d+2 cycles after that op. Four ops a cycle need 4(d+2) credits in
flight. With
rename returning in the next cycle (d = 1), 12 credits are in flight and
``RENAME_CREDITS`` = 16 leaves 4 credits, one cycle of margin. Rename may
return a credit up to two cycles after the op was on the pins and still
sustain four ops a cycle. With a return delay of d cycles in general, the rate
is at most 16/(d+2) ops a cycle.

4 Memories and tag word
=======================

4.1 Macros
----------

The macros are listed below. The project writes its own simulation models of
both, since the kit ships an empty stub for the data macro and an incorrect
model for the tag macro.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 16 34

   * - Role
     - Macro
     - Count
     - Size (um)
     - Ports
   * - Tags, one per way
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - 1R1W, all pins on the west edge, M4
   * - Ops 0 to 3 and 4 to 7 of a line, two per way
     - ``fakeram7_64x256``
     - 8
     - 33.25 x 46.8
     - 1RW, all pins on the west edge, M4

Both macros have a typical-only Liberty model with 218 ps from clock to
output and 50 ps of setup. Timing takes both with a 10% derate (section 11).
Op j of a line is stored in the data macro of half j/4 of its way (half 0
holds ops 0 to 3), in bits 64(j mod 4)+63 to 64(j mod 4). Words beyond a
line's op count are never used.

4.2 Tag word
------------

Each tag macro word describes one line. Its fields are listed below. An
all-zero word is invalid and has good parity, so the sweep and the BIST leave
every line invalid.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Value
   * - 36:0
     - PC tag
     - ``pc[47:11]`` of the window
   * - 37
     - valid
     - 1 for a valid line
   * - 41:38
     - entry offset
     - Halfword at which the line's first instruction starts (0 to 15)
   * - 46:42
     - end offset
     - Halfword just past the line's last instruction (1 to 17). The value
       17 means that the last instruction straddles into the next window.
   * - 50:47
     - op count
     - Ops in the line (1 to 8)
   * - 51
     - translated
     - Translation mode of the stream that filled the line
   * - 62:52
     - reserved
     - 0
   * - 63
     - parity
     - Even parity over bits 62 to 0

4.3 Lines and lookups
---------------------

A window used from entry offset e holds n instructions, 1 to 16. Line A holds
the first min(8, n) of them. When n is above 8, line B holds the rest and is
keyed by the halfword at which line A ends. Both lines sit in set ``pc[10:5]``
in different ways. A window needs line B exactly when line A's end offset is
below 16. The two-line form keeps compressed code cacheable, since a 32-byte
window can hold up to sixteen instructions.

A lookup hits when every line that the window needs is present with a
matching PC tag, the valid bit set, a matching entry offset and a mode equal
to the current stream's translation mode. The mode comes from
``redirect_translated`` of the last redirect and is 0 after ``rst_n``. It
keeps the lines of an untranslated stream (machine mode) apart from those of
a translated one at the same PC. A tag word with bad parity does not hit. Its
way is invalidated (section 4.6). When the cache is disabled, every lookup
misses and nothing is filled.

4.4 Fills and replacement
-------------------------

A fill writes a line's tag word and both of its way's data macros in the same
cycle. Each line goes to the way that already holds the same PC tag, entry
offset and mode, if there is one. Otherwise it goes to the pseudo-LRU victim of
the set, a 3-bit tree per set held in flops. Line B never goes to the way that
holds line A of the same window. The first rule keeps a line from being held
twice in a set. Without it, a window first entered at halfword 8 and later at
halfword 0 would leave two copies of the line that starts at halfword 8, and a
lookup would hit two ways.

The way is chosen from the tag words read by the window's own lookup. They are
still current at the fill, because the windows in flight are a few
consecutive windows of one sequential stream (at most about ten, 320 bytes),
so they never share a set, and a flush discards every fill in progress. Hits
and fills update the set's pseudo-LRU tree.

A fill lands only in a cycle with no data-macro read. It also waits while a
lookup of the same set is between its tag read and its data read, both cycles
included. A read therefore has priority over a fill. The wait is bounded,
because the lookups behind a miss stop at the line registers until the miss
window's ops have entered the queue.

4.5 Data-macro enables
----------------------

The data macros follow one rule. In a lookup read cycle only the hitting way's
two are enabled. In idle none are enabled. A fill enables only the victim
way's two, in a cycle with no read. The BIST alone enables all eight at once.
The bench asserts the rule in every cycle.

4.6 Invalidation
----------------

Lines are invalidated in four ways. Each writes all-zero tag words through
the tag macros' write port.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cause
     - Action
   * - Tag parity error
     - The way whose tag word failed is rewritten in the cycle after its read
       (cycle 3). A fill to the same way waits one cycle.
   * - Refetch
     - The line that supplied the marked op is rewritten when the refetch is
       raised. The pipeline is empty then, so nothing else uses the port. The
       write is skipped during a sweep or BIST run, which leave the line
       invalid anyway.
   * - Sweep
     - Sixty-four cycles write all-zero words into every way, one set a cycle.
       It runs after ``rst_n``, after a fenced redirect and after the
       invalidate command, with ``fetch_ready`` low and no lookup or fill in
       progress.
   * - BIST
     - The March C- run ends with every word of every macro at zero.

5 Error handling
================

Parity marks an op in three places, and a fourth check protects the tag
words. The checks are listed below with the counter that each one feeds.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 18

   * - Source
     - Check
     - Effect
     - Counter
   * - Fetch window
     - Even parity on each 32-bit chunk, cycle 1
     - Every instruction whose bytes overlap a failing chunk is marked. The
       window is treated as a miss and is not filled.
     - ``FETCH_ERRORS``
   * - Op store
     - Op parity (bit 63) on each op of a line, cycle 4
     - That op is marked.
     - ``STORE_ERRORS``
   * - Queue
     - Op parity on each entry as it is read
     - That op is marked.
     - ``QUEUE_ERRORS``
   * - Tag word
     - Even parity over the word, cycle 2
     - The way counts as a miss and is invalidated. No op is marked.
     - ``TAG_ERRORS``

A marked op moves in order like any other, and ops older than it are still
delivered. When it is the next op to be delivered, it and every younger op are
dropped, along with the lookup pipeline, the fetch buffer, the decoder and the
fill buffer. The line it came from, if it came from the cache, is invalidated.
The block then raises ``refetch_valid`` for one cycle with ``refetch_pc`` set
to the op's PC. That PC comes from the head PC register, which loads
``fetch_pc`` of the first window accepted after a reset, redirect or refetch
and advances by 2 or 4 for each op delivered.

If the first op delivered after a refetch is marked again, it is delivered
with ``op_flag`` set instead of being refetched a second time, so a hard fault
cannot hold the core in a refetch loop. That first op ends the retry state in
either case. The core decides at commit what a flagged op means, as the
reference paper describes for its possibly-incorrect bit.

A branch redirect flushes everything in the block and clears the retry state.
It raises nothing for a marked op that it flushes, even one at the head. When
``redirect_valid`` is high in the cycle in which ``refetch_valid`` is high,
the fetch unit follows the redirect and the refetch is cancelled. The
cycle-by-cycle behaviour at the pins is in the interface specification.

6 Clocks, modes and resets
==========================

6.1 Clocks
----------

The block has two clocks. Their names in the SDC equal their port names in
both modes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 1.1765 ns (850 MHz)
     - 10 ns
     - Core domain and all 12 macros
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite fabric domain, asynchronous to ``clk``

Uncertainty is 25 ps for setup and 8 ps for hold in both modes. Cells and nets
are derated 5% early and late. The macros are derated 10%, because their
Liberty model is typical only. Setup is signed off at SS, 0.63 V and 100 C,
and hold at both SS and FF.

6.2 Modes
---------

Two modes are signed off. In ``func``, case analysis sets ``test_mode`` and
``scan_en`` to 0. In ``shift``, both are 1 and both clocks run at 100 MHz.
Scan capture is not a signed-off mode.

6.3 Resets
----------

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a two-flop reset synchronizer, which ``test_mode`` bypasses. Every
other core-domain flop that needs a reset takes a synchronous, active-high
reset named ``reset`` from the synchronizer's output, because no ASAP7 scan
flop has an asynchronous reset. After release, the sweep writes every tag word
invalid in 64 cycles before ``fetch_ready`` can rise, since the macros'
contents are unknown at power-up.

``hresetn`` resets the fabric domain. AHB-Lite releases it in step with
``hclk``, so the fabric flops take it as a synchronous reset without a
synchronizer. An access in the first cycle after it is served.

Each domain can be reset alone. During a core reset the fabric domain answers
every access to a core-domain register with an ERROR response, and serves its
own registers. During a fabric reset the core domain keeps running and
follows the control registers' reset values through its synchronizers (cache
enabled, no injection armed). The port-level behaviour of each reset is in
the interface specification.

6.4 Clock-domain crossings
--------------------------

Every signal between the two domains crosses by one of the methods below.

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - Signal
     - Direction
     - Method
   * - ``cache_enable``, injection arm bits
     - fabric to core
     - Two-flop synchronizer per bit, reset to the register's reset value
   * - Injection chunk and op selects
     - fabric to core
     - Sampled by the core when it applies the injection
   * - Injection applied
     - core to fabric
     - Two-flop synchronizer, clears the arm bit
   * - ``COMMAND`` write
     - fabric to core
     - Request and acknowledge handshake
   * - Core-domain register read
     - core to fabric
     - Request and acknowledge snapshot of the addressed register
   * - Core domain in reset
     - core to fabric
     - Reset-state synchronizer, asserted asynchronously

Counters count in the core domain and are read through the snapshot, because
a Gray count cannot follow events that arrive faster than ``hclk`` samples
them. Every crossing path is constrained to a maximum delay of one core
period (1.1765 ns).

7 Size
======

The cell count is estimated by unit below. The figures are estimates, to be
replaced by the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells (estimate)
   * - Fetch buffer
     - 2,500
   * - Decoder
     - 9,500
   * - Tag lookup and replacement
     - 2,000
   * - Op store datapath, BIST multiplexers, three line registers, two-line
       fill buffer
     - 12,000
   * - Queue at 24 entries, head registers
     - 9,600
   * - Error and redirect control
     - 800
   * - Register port, counters, BIST controller
     - 3,000
   * - Buffers, clock tree and hold repair (about 15%)
     - 5,900
   * - Total
     - 45,300

The third line register and the second line of the fill buffer add about
1,000 cells each to the op store datapath. One queue entry is about 350 cells,
so ``QUEUE_DEPTH`` moves the total by only about 2,800 cells either way. It is
set after the first synthesis to bring the block nearest 50,000 cells. On this
estimate that is 32 entries (about 48,100 cells). If the block is still off the
target at 16 or 32, the planned size is corrected rather than the function.
The block holds about 8,000 flops, all but two of them scan flops (estimate).

8 Floorplan
===========

8.1 Outline and area
--------------------

The outline is a 2:1 rectangle with its long edge south. At RTL freeze it is
sized so that standard cells, taps and macros after placement fill 54% of the
core. The estimate below sets the first outline, and the first synthesis
replaces it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Standard cells, 50,000 at about 0.11 um2
     - 5,500
   * - Data macros, 8 x 1,556
     - 12,449
   * - Tag macros, 4 x 234
     - 936
   * - Cells and macros
     - 18,885
   * - Core at 54%
     - 34,970

A 2:1 core of 34,970 um2 is about 264 x 132 um. Taps add about 100 um2.
About 8,000 scan flops at 0.36 um2 take about 2,900 um2, so the mean cell
area may come out nearer 0.12 um2, which would widen the core by about 5 um.

8.2 Macro placement
-------------------

The data macros sit in two rows at the north, 93.6 um tall and about 97 um
with their halos. They form two groups of facing pairs. Each way's two macros
face each other across a vertical channel, the western one mirrored so that
its pins face east. Ways 0 and 1 share the western channel and ways 2 and 3
the eastern one, with ways 0 and 2 in the upper row.

Each channel holds its ways' write-data buffers and way-select gates. It
carries 512 read bits south and 512 write bits north, about 1,000 vertical
wires. A 30 um channel offers about 1,900 tracks on M3, M5 and M7, so the
wires use about half of them. The two groups are 4 x 33.25 + 2 x 30 = 193 um
wide, which leaves about 71 um for the side columns together. The south band
below the rows is about 35 um tall.

The tag macros stand in the west column as two facing pairs, two rows of
28 um, with their pins facing the compare logic between them. The tag path
therefore carries little wire, and the long wires are on the data path
(section 11). Macros keep a halo, and no cell row beside a macro is narrower
than 14 um, because such rows get no taps.

8.3 Standard-cell regions
-------------------------

Standard cells fill the south band and the side columns. Data enters at the
south-west and ops leave at the south-east, so the internal flow runs west to
east and the fetch and op buses never cross.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Units
   * - South-west
     - Fetch buffer and decoder, below the fetch pins
   * - Centre of the south band
     - Tag compare result registers, line registers, aligner and fill
       buffer, below the channel mouths
   * - South-east
     - Queue and head registers, below the op pins
   * - West column
     - Tag macros and compare logic
   * - North-west
     - Register port and BIST controller, near the AHB pins

8.4 Pins
--------

Every wide interface sits on the south edge, where the instruction cache and
rename abut. The pin count per edge is derived below.

.. list-table::
   :header-rows: 1
   :widths: 10 38 34 18

   * - Edge
     - Group
     - Bits
     - Pins
   * - South
     - Fetch response
     - 256 + 8 + 48 + 2
     - 314
   * - South
     - Branch redirect
     - 48 + 3
     - 51
   * - South
     - Refetch request
     - 48 + 1
     - 49
   * - South
     - Decoded ops and credits
     - 4 x (64 + 1 + 1) + 3
     - 267
   * - South
     - Total
     -
     - 681
   * - North
     - Core clock and reset
     - 2
     - 2
   * - North
     - AHB-Lite
     - 7 + 12 + 2 + 3 + 32 + 32
     - 88
   * - North
     - Test
     - 2 + 16 + 16
     - 34
   * - North
     - Total
     -
     - 124

The 681 south pins over a 264 um edge average 0.39 um apart, about eight M5
tracks. The 124 north pins average 2.1 um apart. Pins sit on M5, and M7 is
the second choice. The pin order of each edge is given in the integration
notes.

8.5 Layers
----------

Signals route on M1 to M7. M8 and M9 carry only power.

9 Clock gating and scan
=======================

At least 95% of flops sit behind clock gates, two levels deep. One gate per
unit sits near the clock root, and below it one gate per register bank. The
gates are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit gate
     - Bank gates below it
   * - Fetch buffer
     - Each entry
   * - Decoder
     - Each stage
   * - Decoded-op cache
     - Each line register, each fill buffer line, the lookup stage registers,
       the pseudo-LRU rows
   * - Queue
     - Each entry, the head registers
   * - Error control
     - Head PC, refetch registers
   * - BIST controller
     - Its state and address
   * - Register port (``hclk``)
     - Each register block

A unit gate's enable is a flop that is set while the unit has work or while
reset is asserted. Bank enables are written as clean register enables, and
synthesis gives each bank its own gate. An enable comes from flops and short
logic, never straight from an input pin or from a long chain, because the
gates sit early in the tree. The redirect and the credit return are therefore
registered before they drive any enable. A gate's test enable is ``scan_en``.
The ungated flops are the reset and crossing synchronizers and the unit-enable
flops, well under 5% of the total. SLVT cells stay at or below 25% of cells.

Every flop but the two reset synchronizer flops is a scan flop. The flops are
stitched into 16 chains after placement, 15 in the core domain (about 530
flops each) and 1 in the fabric domain. Chains never mix the two clock
domains. A full load of the longest chain takes about 5.3 us at 100 MHz.

10 Power grid and IR budget
===========================

10.1 Grid
---------

The grid has M1 and M2 rails on every cell row, M5 and M6 straps, and an M8
and M9 mesh. M5 straps also run over the macros and connect to their M4
supply pins. The supplies come from bumps on a 50 um grid for each rail over
the whole block, with VSS offset by half a pitch. A 34,970 um2 core holds
about 14 bumps of each rail. The M9 straps pass over every bump of their rail.

10.2 IR limit
-------------

Static IR drop must be at most 3% per rail at 1.25 times full-load power. The
drop scales with current, so the limit at full-load power is 3% / 1.25 =
2.4%. That is 15.1 mV at 0.63 V, or 16.8 mV at 0.70 V. The limit covers the
block from its bumps to its cell rails.

10.3 Macro power by enable rate
-------------------------------

For IR each data macro counts as 2.5 mW and each tag macro as 1.2 mW when
enabled every cycle, each scaled by its enable rate in the full-load run. The
rates below are derived from the full-load definition and will be replaced by
the rates counted in the ``workload`` run.

.. list-table::
   :header-rows: 1
   :widths: 28 42 14 16

   * - Macros
     - Enable rate (estimate)
     - Per macro (mW)
     - Total (mW)
   * - 8 data macros
     - One fill every other cycle enables 2 of 8, so 0.125. No reads.
     - 0.31
     - 2.5
   * - 4 tag macros
     - One lookup read every other cycle (0.5), plus a write for one fill
       in four (0.125), so 0.625
     - 0.75
     - 3.0
   * - All 12
     -
     -
     - 5.5

Counting every macro as enabled every cycle would give 24.8 mW. The BIST does
enable all 12 every cycle for its run (section 10 of the interface
specification), which is outside the full-load case. The IR run reports that
case as well.

10.4 Power targets
------------------

Three workloads are measured on the final netlist with extracted parasitics.
Full load is the miss stream of section 3.3. Idle is rename stalled with the
queue full. Hit stream has every window hitting and the decoder idle.
Standard-cell power in idle must be at most 15% of full load, and in the hit
stream at most 50%. In idle every unit gate is off, so only the root of the
clock tree, the synchronizers and the unit-enable flops are clocked.

11 Timing budgets
=================

11.1 Assumptions
----------------

The budgets below are estimates for the slow corner. They rest on the figures
in the table, and the first synthesis and placement timing reports replace
them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Clock period
     - 1,176.5 ps
   * - Setup uncertainty
     - 25 ps
   * - Macro clock to output, 218 ps with 10% derate
     - 239.8 ps
   * - Macro setup, 50 ps with 10% derate
     - 55 ps
   * - Scan flop clock to output, with 5% derate
     - 100 ps
   * - Scan flop setup
     - 40 ps
   * - One logic level, before the 5% derate
     - 40 ps
   * - Buffered wire, before the 5% derate
     - 70 ps per 100 um

11.2 Hit path cycles
--------------------

Each cycle of the hit path is budgeted below. Use is launch, plus logic and
wire with the 5% derate, plus capture setup and uncertainty. Margin is the
period less the use.

.. list-table::
   :header-rows: 1
   :widths: 8 40 28 12 12

   * - Cycle
     - Path
     - Logic and wire
     - Use (ps)
     - Margin (ps)
   * - 1
     - Fetch buffer flop to tag macro address
     - 3 levels, 40 um
     - 335
     - 841
   * - 2
     - Tag macro output to hit and end-offset registers
     - 10 levels, 20 um
     - 740
     - 437
   * - 3
     - Hit-way register to data macro enable and address
     - 2 levels, 140 um
     - 367
     - 810
   * - 4
     - Data macro output through way select and line parity to a line
       register
     - 8 levels, 150 um
     - 751
     - 426
   * - 5
     - Line register through aligner and bypass to the head registers
     - 11 levels, 100 um
     - 701
     - 476
   * - 6
     - Head register to output pin, with the 530 ps output delay
     - 1 level, 30 um
     - 719
     - 457

Cycle 2 is the tag path. Its longest chain is the 64-bit tag parity tree and
the compares (6 levels), the hit gating (2 levels) and the selection of the
hitting way's end offset for the next window (2 levels). The pairwise compares
of every way's end offset with every other way's entry offset run in parallel
with the tag compares, so finding line B adds no levels. Cycle 4 is the data
path. It carries the longest wires, from the upper macro row down a channel
and across to the line registers.

The op parity check is placed in cycle 4, on the eight ops of the line, rather
than on the four aligned ops in cycle 5. In cycle 5 it would follow the
aligner's select fan-out (5 levels) and multiplexers (3 levels) and leave
about 224 ps. In cycle 4 the two cycles keep about 426 and 476 ps. Cycle 6
leaves about 457 ps, which is the most clock insertion delay that the head
registers may see.

11.3 Port budgets
-----------------

Each port group keeps the time below inside the block, with setup uncertainty
taken off. Every input is captured in a flop near its pin and every output is
driven from a flop, so these margins hold the port registers and the wire to
the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - External delay (ps)
     - Clock period (ps)
     - Left inside (ps)
   * - ``fetch_*`` and ``op_credit`` inputs
     - 470
     - 1,176.5
     - 681.5
   * - ``redirect_*`` inputs
     - 590
     - 1,176.5
     - 561.5
   * - ``op_*``, ``refetch_*`` and ``fetch_ready`` outputs
     - 530
     - 1,176.5
     - 621.5
   * - AHB-Lite inputs and outputs
     - 1,250
     - 2,500
     - 1,225
   * - Every port in shift mode
     - 3,000
     - 10,000
     - 6,975

The input budgets have a minimum delay of 0 ps. Each input register must
therefore hold its data for its clock insertion delay plus its hold time, and
the hold buffers on about 680 inputs are counted in the 15% allowance of
section 7.

12 Verification and sign-off
============================

The level is ``op_cache``, and its limits are in
``signoff/op_cache.limits.toml``. The self-checking testbench compares every
op at the pins with a reference model. Its runs are selected with
``+test=NAME`` and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - Full-load miss stream. Gives the activity for the power and IR runs.
   * - ``hits``
     - Warm passes of at least 128 sequential windows between two redirects,
       short lines included. Prints ``FIGURE hit_ops_per_cycle`` and
       ``FIGURE hit_latency_cycles``.
   * - ``compressed``
     - Code dense in compressed instructions, two-line windows, straddling
       instructions at every window edge, windows entered at several offsets.
   * - ``errors``
     - Parity injection at each source, refetch, repeated error and
       ``op_flag``.
   * - ``redirects``
     - Redirects in every phase, with refetch in the same cycle, with a
       marked op at the head, mode switches, credit balance.
   * - ``resets``
     - Each reset alone in mid-traffic, and an access in the first cycle
       after each.
   * - ``ahb``
     - Every register, wait states, ERROR responses, invalidate in
       mid-traffic.
   * - ``bist``
     - BIST in mid-traffic and with a straddling instruction pending.
   * - ``fence``
     - Rewritten code behind a fenced redirect, and a fence during a sweep.
   * - ``random``
     - Random mix of all of the above.

``hit_ops_per_cycle`` is counted over a warm pass from its first op at the pins
to its last, with rename returning every credit in the cycle after its op. The
refill after the redirect is printed apart. ``hit_latency_cycles`` is the
longest count from a hit's acceptance to its first op at the pins without
contention. The bench asserts in every cycle that at most two data macros are
enabled, and none in idle.

The project's own scripts measure what ``signoff`` does not: utilization, pin
sides and order, macro orientation and halos, layers, scan chains and the
scan share, the clock-gated share, the SLVT share, skew and insertion delay,
the power ratios, the macro enable rule, a scan shift simulation, a
four-state reset simulation, and the BIST simulation on the final netlist.

No run has been made yet. Every size, margin and power figure in this
document is an estimate until the run named beside it replaces it.
