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
     - Entries of the decoded-op queue, a multiple of 4 from 16 to 32. Any
       other value stops elaboration with an error. Its effect on the size
       is given in section 7.
   * - ``RENAME_CREDITS``
     - 16
     - Depth of rename's input buffer, and the credit count after ``rst_n``.

2 Units
=======

The block has the units below, one module per file. The top module
``op_cache`` instantiates them, the reset synchronizer, the two registers that
capture ``redirect_valid`` and ``redirect_translated``, and one clock gate per
unit.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Unit
     - Modules
     - Contents
   * - Fetch buffer
     - ``fetch_buffer``
     - Four entries, each a 32-byte window with its 8 parity bits, PC, entry
       offset, window number and lookup result. Chunk parity check.
   * - Tag lookup
     - ``tag_lookup``, ``window_predecode``, four ``tag_memory``
     - Instruction-start predecode, tag read and compare, the three-entry
       hit queue, tag writes, the sweep and the drain control.
   * - Op store
     - ``op_cache_array``, ``line_aligner``, ``fill_buffer``,
       ``replacement``, eight ``data_memory``
     - Data macros, way select, four line registers, the aligner, the
       three-line fill buffer and pseudo-LRU replacement.
   * - Decoder
     - ``decoder``, ``instruction_slicer``, ``rvc_expander``,
       ``instruction_decoder``, ``op_encoder``
     - Instruction boundaries across two windows, expansion of compressed
       instructions, four decoders and op parity generation, in three
       stages.
   * - Queue and error control
     - ``op_queue``, ``error_control``, ``credit_counter``
     - ``QUEUE_DEPTH`` entries in four banks, the head registers that drive
       the op pins, the credit counter, marks, head PC, flush, line
       invalidation, refetch and retry state.
   * - Register port
     - ``register_port``, ``register_fabric_side``,
       ``register_core_side``
     - AHB-Lite registers, clock-domain crossings, error counters and
       parity injection.
   * - BIST controller
     - ``memory_bist``
     - March C- over all 12 macros.

Macros, clock gates and synchronizers sit behind wrappers: ``tag_memory``
(one ``fakeregfile_64x64``), ``data_memory`` (one ``fakeram7_64x256``),
``clock_gate`` (``ICGx1_ASAP7_75t_R``), ``synchronizer`` (two flops) and
``reset_synchronizer``. The tag word layout and the common widths are in the
package ``op_cache_pkg``.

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
     - The window is captured into the fetch buffer entry at the write
       pointer, with a 4-bit window number.
   * - 1
     - The window is read at the lookup pointer. Its eight chunks are
       checked for parity, and its instruction starts are found from its
       entry offset by a prefix over the halfword length bits. All four tag
       macros are read at set ``pc[10:5]``.
   * - 2
     - Each way's PC tag, valid bit, entry offset and mode are compared and
       its tag parity is checked. Line B, if the window needs one, is the way
       whose entry offset equals the window's ninth instruction start. A
       hit is pushed into the hit queue with its set, ways and op counts.
   * - 3
     - The oldest hit reads its line. Only the hitting way's two data macros
       are enabled, at the same set.
   * - 4
     - The 512-bit line is selected by the registered way. Its eight ops are
       checked for parity, and it is loaded into a line register.
   * - 5
     - The aligner takes the next four ops in order across the line
       registers. They are bypassed into the head registers when the queue
       is empty and the credits cover the whole group, and written to the
       queue otherwise.
   * - 6
     - The ops are at the pins.

The six-cycle bound is met with no cycle to spare, so the bypass in cycle 5 is
required. The latency counts the cycles from the acceptance of the window to
its first ops at the pins, without contention. The bench measures 6 cycles.
The timing of each cycle is budgeted in section 11.

A lookup waits in cycle 1 while the sweep or the BIST runs, while the hit
queue and the compare stage together hold three lookups, and while a fill to
the same set is staged (section 4.4). A data read waits in cycle 3 while no
line register is free and in a cycle in which a fill writes the macros.

3.2 Windows and entry offsets
-----------------------------

Windows are handled strictly in order. Each window gets a 4-bit number when
it is accepted, and the ops of a window enter the queue only after every op
of the window before it. A hit behind a miss waits in its line register until
the miss window's last group has entered the queue. A lookup can start every
cycle.

The entry offset is the halfword at which decoding of a window starts. For the
first window after a reset, redirect or refetch it is ``fetch_pc[4:1]``. For a
later window it is 1 when the previous window's last instruction straddles
into it, and 0 otherwise. The predecode in cycle 1 finds that straddle from
the previous window's own halfwords and entry offset, whether that window hits
or misses, so every window is looked up with its final entry offset. A window
with a failing chunk may predecode wrong lengths, but the instruction that
overlaps the failing chunk is marked and is older than every op that a wrong
offset could affect, so those ops are dropped by its refetch.

A window that needs two lines finds both in one tag read, and their data are
read in consecutive read cycles. A window with a failing fetch chunk is
treated as a miss, so that its instructions are decoded and marked.

3.3 Miss path
-------------

A miss is known at the end of cycle 2. It is a window for which a needed line
is absent, a fetch chunk failed parity, or the cache is disabled. The decoder
takes the window from the fetch buffer in cycle 3 and issues its first group
three cycles later. With an empty queue and enough credits, the first ops of a
miss are at the pins in cycle 7.

The decoder finds up to four instruction starts a cycle, expands compressed
instructions, decodes them, and adds op parity. An instruction that
straddles into the next window is the last instruction of its own window. It
needs the first halfword of the next window, whose entry offset is then 1.
When that window has not arrived, the straddling instruction waits and then
issues alone. Every other group starts at instruction 0, 4, 8 or 12 of the
window, so a group never mixes the instructions of a window's two lines, and
no group holds instructions of two windows. A window of 8 and 1 instructions
therefore decodes in groups of 4, 4 and 1, at 3.0 ops a cycle.

Decoded ops enter the queue in order and are also collected in the fill
buffer. The fill buffer holds three lines, and each line takes a slot with its
first group. A complete line moves to a fill stage register one cycle ahead of
its fill, which frees its slot. The decoder stalls while the group it holds
needs a slot and none is free. A window with a marked op or with any failing
fetch chunk is not filled, and a flush discards every fill in progress.

Full load is a miss stream of windows of eight 32-bit instructions. The
decoder then issues four ops a cycle, a line is completed every other cycle,
and one fill lands every other cycle.

3.4 Line registers and aligner
------------------------------

Four line registers feed the aligner. Each holds one line of up to eight ops,
with a mark bit per op from the parity check in cycle 4. A register is taken
from the cycle of its data read and is free again in the cycle in which the
aligner takes its last op. The aligner takes the next four ops in order
across the registers, joining the lines of one window and of consecutive
windows. It does not join a line to the line before it when a miss window lies
between them, because that window's ops from the decoder go first.

A line register loads only the slots below the line's op count, which are
exactly the slots that the aligner can take. The way select of cycle 4 is
registered per slot at the data read, so the words past the op count leave the
way select as zeros, and the op parity check and the line register inputs
stay still for them. Each slot of each register has its own bank gate. A line
read in the hit-stream run carries 5.7 ops on average, so about 29% of the
slot loads, their parity trees and their way-select toggles are saved. The
per-slot select adds no logic level to cycle 4, and cycle 5 still starts from
the same line register flops.

Four registers are needed because a line holds its register from its data
read, two cycles before the aligner can take from it, until its last op is
taken. A window of 8 and 1 ops needs 0.89 line reads a cycle at four ops a
cycle. An eight-op line that starts in the middle of a group spans three
groups, so three registers cannot keep one free for every read. A cycle model
of the pipeline with three registers gave 3.86 ops a cycle on such windows.
With four, the aligner takes four ops every cycle as long as the lines
average four or more ops, and the bench measures 4.00 ops a cycle on windows
of 8 and 1 ops.

3.5 Queue, head registers and credits
-------------------------------------

The queue is ``QUEUE_DEPTH`` entries in four banks, written up to four ops a
cycle at the tail and read up to four at the head. The head registers are
four separate slots that drive ``op_valid``, ``op_flag`` and ``op_data``
directly. A group from the aligner or the decoder is loaded straight into the
head registers when the queue is empty, no marked op is pending, and the
credits cover every op of the group. Such a group is on the pins in the next
cycle. Otherwise the whole group is written to the queue and reaches the pins
two cycles later at the earliest. The queue takes a group only when it has
room for four ops.

The queue's write selects are closed while the queue is empty, no marked op is
pending and the credits cover four ops. Every group is then loaded straight
into the head registers, so no entry can be written, and the write data stay
at zero instead of following the aligner's ops out to every row. This is the
normal state of a hit stream. The condition is formed from flops, so it adds
nothing to the path from the aligner to the queue rows, and the RTL asserts
that no entry is written while the selects are closed.

The head registers load ops in order up to the first marked op and within the
credits. When a bypassed group holds a marked op, the ops before it are
loaded, the marked op waits one cycle in a pending register and is then
refetched, and the ops after it are dropped. In the retry state after a
refetch, a marked op in slot 0 of a group is loaded with ``op_flag`` set
together with the unmarked ops after it, and the pending register is not
used.

The credit counter holds ``RENAME_CREDITS`` after ``rst_n``. It falls by the
number of ops loaded into the head registers and rises by the credits returned
on ``op_credit``. The return is registered, and the registered value is spent
in the cycle in which it is counted. The credit loop therefore runs as shown
below, for ops on the pins in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - t
     - Ops are on the pins. The counter was reduced when they were loaded.
   * - t+1
     - Rename returns their credits.
   * - t+2
     - The credit register holds them. The head registers load new ops using
       the counter plus the register.
   * - t+3
     - The ops sent with those credits are on the pins.

A credit that rename returns d cycles after its op was on the pins carries a
new op d+2 cycles after that op. Four ops a cycle need 4(d+2) credits in
flight. With rename returning in the next cycle (d = 1), 12 credits are in
flight and ``RENAME_CREDITS`` = 16 leaves 4 credits, one cycle of margin.
Rename may return a credit up to two cycles after the op was on the pins and
still sustain four ops a cycle. With a return delay of d cycles in general,
the rate is at most 16/(d+2) ops a cycle.

Ops in the head registers in the cycle after a redirect are masked from
``op_valid``. They were counted as spent, so their credits are given back to
the counter in that cycle, and rename returns credits only for ops that it
received.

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
holds ops 0 to 3), in bits 64(j mod 4)+63 to 64(j mod 4). A fill writes all
eight words. Words beyond a line's op count are never read out to the queue.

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
     - Even parity over bits 62 to 0, formed in the fill cycle

A lookup reads the PC tag, valid bit, entry offset, mode and parity. It
finds the op counts and the key of line B from the window's own predecode, so
the end offset and op count fields are written by every fill but are not read
in operation.

4.3 Lines and lookups
---------------------

A window used from entry offset e holds n instructions, 1 to 16. Line A holds
the first min(8, n) of them. When n is above 8, line B holds the rest and is
keyed by the halfword at which line A ends, the start of the ninth
instruction. Both lines sit in set ``pc[10:5]`` in different ways. The
two-line form keeps compressed code cacheable, since a 32-byte window can hold
up to sixteen instructions.

A lookup hits when every line that the window needs is present with a
matching PC tag, the valid bit set, a matching entry offset, a mode equal to
the current stream's translation mode, and good tag parity, and when the
window has no failing chunk and the cache is enabled. The mode is
``redirect_translated`` of the last redirect and is 0 after ``rst_n``. It
keeps the lines of an untranslated stream (machine mode) apart from those of a
translated one at the same PC. When two ways match, the lower way is read.
The fill rule of section 4.4 keeps a line from being held twice.

4.4 Fills and replacement
-------------------------

A fill writes a line's tag word and both of its way's data macros in the same
cycle. Each line goes to the way that already holds the same PC tag, entry
offset and mode, if the window's lookup found one. Otherwise it goes to the
pseudo-LRU victim of the set. Line B never goes to the way given to line A of
the same window, and line A never goes to a way that already holds the
window's line B. The first rule keeps a line from being held twice in a set.
Without it, a window first entered at halfword 8 and later at halfword 0
would leave two copies of the line that starts at halfword 8, and a lookup
would hit two ways.

The way is chosen from the tag words read by the window's own lookup. They are
still current at the fill, because the windows in flight are a few
consecutive windows of one sequential stream, so they never share a set, and
a flush discards every fill in progress. The replacement state is a 3-bit tree
per set in flops, held in 16 banks of four sets, each behind its own clock
gate (section 9). It is read for a line when the line takes its fill buffer
slot, and updated one cycle after each line read and each fill. The sweep
clears the trees. A tree that changes between its read and the fill costs
only replacement quality.

A staged fill lands in the first cycle in which no lookup of its set is in the
compare stage or waits in the hit queue for its data read, no flush is in
progress, and no sweep or BIST runs. The invalidation of a refetched op's
line is written in the flush cycle of that refetch, so it never meets a
fill, and the flush discards the staged fill. A tag read of a set waits while a fill to that set is staged. In
the cycle in which a fill lands, no data read is issued, so the fill has
priority over a hit's data read. The fill may fall between the two line reads
of one window. Holding a fill back for reads could deadlock, since a miss
whose decoder waits for a fill buffer slot blocks the hits behind it. When
the cache is disabled, a staged line is dropped unwritten.

4.5 Data-macro enables
----------------------

The data macros follow one rule outside the BIST. In a data read cycle only
the hitting way's two are enabled. In a fill cycle only the victim way's two
are enabled, and no read is issued. In every other cycle none are enabled.
The BIST tests one way at a time. In each cycle of its March run it enables
the two data macros of the way under test and the four tag macros, and no
data read or fill is issued while it runs. The RTL asserts the rule in every
cycle, the BIST included, and the bench runs with the assertions on.

The BIST reads a data macro through the way select of cycle 4. During the run
the way-select register is loaded with all eight slots of the way under test
instead of the slots of a hit, so the data path carries no BIST logic. Each half's 256 selected bits
are compared with the background, and the result sets the fail bit of that
half in the way under test. The data wrappers hold only the BIST
multiplexer.

4.6 Invalidation
----------------

Lines are invalidated in four ways, listed below. The first three write
all-zero tag words through the tag macros' write port, and the BIST writes
through its multiplexer. A tag macro takes one write a cycle, with the
priority sweep, refetch invalidation, fill, then tag-parity invalidation.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cause
     - Action
   * - Tag parity error
     - The ways whose tag words failed are written zero in the cycle after
       the compare (cycle 3). When the sweep, a refetch invalidation or a fill
       staged for the same way holds that macro's write port in that cycle,
       the write is dropped. The word then goes on failing parity, every
       lookup of it misses and counts it again, and the next such lookup
       tries the write again.
   * - Refetch
     - The line that supplied the marked op is written zero in the cycle in
       which ``refetch_valid`` is high. The pipeline is being flushed then, so
       no fill competes. During a sweep or a BIST run the write is overridden,
       and the operation leaves the line invalid anyway.
   * - Sweep
     - Sixty-four cycles write all-zero words into every way, one set a
       cycle, and clear the pseudo-LRU trees. It runs after ``rst_n``, after
       a fenced redirect and after the invalidate command, with
       ``fetch_ready`` low and no lookup or fill in progress.
   * - BIST
     - The March C- run ends with every word of every macro at zero.

5 Error handling
================

Parity marks an op in three places, and a fourth check protects the tag
words. The checks are listed below with the counter that each one feeds. The
counters are defined exactly in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 18

   * - Source
     - Check
     - Effect
     - Counter
   * - Fetch window
     - Even parity on each 32-bit chunk, cycle 1
     - Every instruction whose bytes overlap a failing chunk is marked,
       including a straddling instruction of a decoded window whose upper
       half fails in the next window's chunk 0. One delivered from a line
       is not marked. The window is treated as a miss and is not filled.
     - ``FETCH_ERRORS``
   * - Op store
     - Op parity (bit 63) on each op of a line as it enters its line
       register, cycle 4
     - That op is marked.
     - ``STORE_ERRORS``
   * - Queue
     - Op parity on each entry as it is read at the queue head
     - That op is marked.
     - ``QUEUE_ERRORS``
   * - Tag word
     - Even parity over the word, cycle 2
     - The way counts as a miss and is invalidated (section 4.6). No op is
       marked.
     - ``TAG_ERRORS``

A marked op moves in order like any other, and ops older than it are still
delivered. When it is the next op to be delivered, the block decides the
refetch, whatever the credits. In the next cycle it raises ``refetch_valid``
with ``refetch_pc`` set to the op's PC, and flushes the fetch buffer, the
lookup pipeline, the line registers, the decoder, the fill buffer, the queue
and the head registers. The marked op and every younger op are dropped. The
line it came from, if it came from the cache, is invalidated. The PC comes
from the head PC register, which loads ``fetch_pc`` of the first window
accepted after a reset, redirect or refetch and advances by 2 or 4 for each op
loaded into the head registers.

If the first op delivered after a refetch is marked again, it is delivered
with ``op_flag`` set instead of being refetched a second time, so a hard fault
cannot hold the core in a refetch loop. That first op ends the retry state in
either case. The core decides at commit what a flagged op means, as the
reference paper describes for its possibly-incorrect bit.

A branch redirect flushes everything in the block and clears the retry state.
It raises nothing for a marked op that it flushes, even one at the head. A
redirect in the cycle in which the refetch is decided cancels it, and no
``refetch_valid`` follows. A redirect in the cycle in which ``refetch_valid``
is high wins at the fetch unit, which follows the redirect, and the block
treats the refetch as cancelled. The cycle-by-cycle behaviour at the pins is
in the interface specification.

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
through a two-flop reset synchronizer, which ``test_mode`` bypasses. The core
domain leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises. Every other core-domain flop that needs a reset takes a synchronous,
active-high reset named ``reset`` from the synchronizer's output, because no
ASAP7 scan flop has an asynchronous reset. Data registers that are always
loaded before use have no reset, among them the head PC, ``op_data`` and the
decoder's data stages. After release, the sweep writes every tag word invalid
in 64 cycles before ``fetch_ready`` can rise, since the macros' contents are
unknown at power-up. ``fetch_ready`` rises at the 67th rising edge of ``clk``
after ``rst_n`` rises, or at the 66th after a redirect, as the interface
specification gives in section 2.2. With ``test_mode`` at 1 the synchronizer
is bypassed, and ``fetch_ready`` rises at the 65th rising edge.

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
   :widths: 30 16 54

   * - Signal
     - Direction
     - Method
   * - ``cache_enable``
     - fabric to core
     - Two-flop synchronizer, reset to 1 by either reset
   * - Injection arm bits
     - fabric to core
     - Three-bit two-flop synchronizer, one bit per source
   * - Injection chunk and op selects
     - fabric to core
     - Held stable by the fabric while their arm bit is set, and sampled by
       the core in the cycle in which the synchronized arm raises its request.
       No reset.
   * - Injection applied
     - core to fabric
     - Three-bit two-flop synchronizer, held until the arm bit falls. It
       reads as set after ``hresetn`` until its true level arrives.
   * - Core-domain register access (read, or ``COMMAND`` write)
     - both
     - Request and acknowledge handshake, with the address, write flag and
       write data held in the fabric domain and a 16-bit snapshot held in
       the core domain. None of these has a reset.
   * - Core domain in reset
     - core to fabric
     - A core flag set by every core reset and held until the fabric returns
       a release through a synchronizer, so even a short ``rst_n`` pulse is
       seen by the fabric

A value that one domain samples under a synchronized level must not change
while that level is in the synchronizer, and the level lags a reset of the
other domain by two edges. The held fields and the snapshot therefore have no
reset. A read served just before a core reset can then still end OKAY with
the served value, and a request or arm bit withdrawn by a fabric reset is
either carried out as written or not at all. The injection selects read as 0
from ``hresetn`` until the first ``INJECT`` write.

Counters count in the core domain and are read through the snapshot, because
a Gray count cannot follow events that arrive faster than ``hclk`` samples
them. Every crossing path is constrained to a maximum delay of one core
period (1.1765 ns).

7 Size
======

The cells of each unit as built are listed below, from the Yosys synthesis of
the units at the RVT SS corner, before buffering, at ``QUEUE_DEPTH`` = 24. The
plan's estimate is kept beside them where its grouping allows.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Unit
     - Cells
     - Plan estimate
   * - Fetch buffer
     - 4,063
     - 2,500
   * - Tag lookup with its four tag wrappers
     - 2,552
     - 2,000 with replacement
   * - Replacement (64 trees)
     - 1,194
     -
   * - Op store control and way select
     - 1,730
     - 12,000 for these four rows
   * - Line registers and aligner
     - 8,579
     -
   * - Fill buffer
     - 5,299
     -
   * - Eight data wrappers (BIST multiplexer and compare)
     - 4,064
     -
   * - Decoder
     - 4,816
     - 9,500
   * - Queue at 24 entries, head registers, credits and error control
     - 6,287
     - 10,400
   * - Register port and counters
     - 979
     - 3,000 with the BIST controller
   * - BIST controller
     - 154
     -
   * - Top-level glue
     - 36
     -

The run counted 39,751 cells in all, 9,383 of them flops, and 120 clock
gates. The plan's 45,300 included about 5,900 cells of buffers, clock tree and
hold repair. The op store side is far above its estimate, because the four
line registers with their 32-source aligner and the three-line fill buffer
hold about 4,100 flops of op bits. The decoder is about half its estimate.

The flow's own synthesis (``make synth``) maps the whole block and adds the
buffers that mapping places. It reports cells by unit in
``build/flow/reports/synth_units.rpt``: about 45,900 cells for the RTL of
run 11 and 44,593 for the RTL with the hit-stream power rules (commit
7882a75), at ``QUEUE_DEPTH`` = 24, of which about 5,700 are buffers. That count is the
figure carried in the README. After placement the first flow run held about
49,500 instances with taps.

Synthesized alone, the queue unit has 5,507, 6,490 and 7,305 cells at 16, 24
and 32 entries, so one entry costs about 110 cells, against the plan's 350,
and ``QUEUE_DEPTH`` moves the block by only about 900 cells either way from
24. The depth is fixed at RTL freeze. Every flop but the two reset
synchronizer flops is a scan flop.

8 Floorplan
===========

8.1 Outline and area
--------------------

The outline is a 2:1 rectangle with its long edge south. At RTL freeze it is
sized so that standard cells, taps and macros after placement fill 54% of the
core. The flow derived the outline from the synthesized area until the RTL
freeze, when it was fixed at the core of run 09 (276.48 x 138.24 um) in
``flow/settings.tcl``. The plan's estimate and the first flow run are compared
below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Plan estimate
     - First flow run
   * - Standard cells (um2)
     - 5,500 (50,000 at 0.11)
     - 7,119 (45,209 at 0.157)
   * - Data macros, 8 x 1,556 (um2)
     - 12,449
     - 12,449
   * - Tag macros, 4 x 234 (um2)
     - 936
     - 936
   * - Core at 54% (um2)
     - 34,970
     - 38,221
   * - Core (um)
     - 264 x 132
     - 276.5 x 138.2

The mean cell area came out at 0.157 um2 rather than 0.11 um2, because scan
flops (about 9,400 at 0.29 um2) and the wide multiplexers of the aligner are
a larger share than the plan assumed. The core is therefore about 12 um wider
than planned. After placement the cells, taps and macros fill 54.2% of it.

8.2 Macro placement
-------------------

The data macros sit in two rows at the north, 46.8 um each with a 2.16 um gap,
which leaves a south band 42.48 um tall. They are grouped by half. Half 0 of
all four ways stands round the western channel and half 1 round the eastern
one, ways 0 and 1 in the upper row and ways 2 and 3 in the lower, the even way
west of its channel and mirrored so that its pins face east. The way select
ORs the same half of every way, so each half's select is made inside its own
channel, where facing macros present the same bit on the same M4 track, and no
read bit crosses between the channels. Each half's 256 selected bits leave the
channel in cycle 4, which has about 500 ps of slack, for the line registers
beside the queue. The aligner stays one level there, because a first level at
each mouth would add about 100 um of wire to the aligner-to-queue cycle, the
worst path of the block.

The columns are listed below, west to east, in the fixed core of 276.48 um.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Column
     - Width (um)
     - Contents
   * - Tag column with its halo
     - 10.52
     - Four tag macros, pins facing east
   * - West logic column
     - 26.74
     - Register port, BIST, lookup and fill buffer logic
   * - Half 0 pair
     - 96.74
     - Two macros each side of a 30.24 um channel, in two rows
   * - Clock spine
     - 19.01
     - Clock root and the six unit gates under the ``clk`` pin
   * - Half 1 pair
     - 96.74
     - As half 0
   * - East logic column
     - 26.74
     - Queue and head register logic

Each channel carries its half's traffic, derived below for the lower row,
where it is largest. A macro edge has its 256 read pins on consecutive M4
tracks over 12.29 um at its foot and its 256 write pins likewise 7.2 um above,
so facing pins of one bit meet on one M4 track.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Nets
     - Tracks
   * - Selected read bits of the upper row, passing south
     - 256
     -
   * - Write data, passing north to the upper row
     - 256
     -
   * - Address, enable, write enable and clock
     - 9
     -
   * - Vertical tracks in 30.24 um (M3 840, M5 630, M7 472)
     -
     - 1,942
   * - Share used, before power straps
     -
     - 27 %

The mouth takes the same 521 nets as they turn into the south band, on the
270 M4 and 202 M6 tracks of each 13 um of height, so they fan out over about
25 um below the mouth. Rows stop 4.32 um from every data macro pin edge (90
M5 and 120 M3 tracks), so that the via stacks from the pins, one on every M4
track of a band, can stagger before they meet cell pins. The channel's rows
are then 21.6 um wide.

The tag macros stand in one column at the west edge, stacked from the north
with way 0 on top. Each is mirrored so that its pins face east, toward the
lookup logic beside them. The tag path therefore carries little wire, and the
long wires are on the data path (section 11). Macros keep a halo, and no cell
row beside a macro is narrower than 14 um, because such rows get no taps.

8.3 Standard-cell regions
-------------------------

Standard cells fill the south band, the side columns, the clock spine and the
channels. Data enters at the south-west and ops leave at the south-east, so
the internal flow runs west to east and the fetch and op buses never cross.
Each region's row area is given below with the cell area it can take. The
synthesized cells cover 7,119 um2 at the size of their scan twins, and the
flow has added about 30 % from synthesis to routing, so the rows must take
about 9,250 um2.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Region
     - Rows (um2)
     - Cap
     - Takes (um2)
     - Units
   * - South band
     - 10,772
     - 0.50
     - 5,386
     - Fetch buffer and decoder in the west, lookup, line registers and
       aligner in the centre, queue and head registers in the east
   * - West column
     - 2,378
     - 0.50
     - 1,189
     - Register port and BIST near the AHB pins, lookup and fill buffer
   * - Clock spine
     - 1,428
     - 0.50
     - 714
     - Clock root, unit gates and their awake registers, then what the
       placer adds
   * - Channels, each
     - 2,114
     - 0.34 (0.25 at the mouth)
     - about 700
     - Way select and write-data buffers of the half
   * - East column
     - 2,394
     - 0.50
     - 1,197
     - Queue entries
   * - All
     - 21,200
     -
     - 9,900
     -

The placer's density target is 0.50 everywhere, and soft stripes cover a third
of each channel's sites and half of its mouth, which spans the lower read band
and 12.96 um of the south band below it. At 0.62 the placer had packed the
south band to 0.58 and left the east column empty (run 16).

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

The 681 south pins over the first run's 276 um edge average 0.41 um apart,
about eight M5 tracks. The ``clk`` pin stands over the clock spine at the
middle of the north edge, so that the tree starts at the middle of the block.
The other 123 north pins sit over the west part of the north edge, near the
register port. Pins sit on M5, and M7 is
the second choice. The pin order of each edge is given in the integration
notes.

8.5 Layers
----------

Signals route on M1 to M7. M8 and M9 carry only power.

9 Clock gating and scan
=======================

At least 95% of flops sit behind clock gates, two levels deep. One gate per
unit sits near the clock root in ``op_cache``, and below it synthesis places
one gate per register bank. A unit gate's enable is the reset OR one awake
flop of its own. The awake flop is loaded one cycle ahead with every reason
for the unit to be clocked in the next cycle, including the next value of a
flush, redirect or command pulse, so no logic but the OR with the reset lies
between the flop and the gate. The reset term lets every unit take the first
clock edge of a core reset. The awake flops and what sets them are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Unit gate
     - Awake flop set for the next cycle when
     - Bank gates below it
   * - Fetch buffer
     - The buffer holds or may receive a window, or the flush register will
       be set
     - Each entry, the entry status and lookup results
   * - Tag lookup and op store
     - The fetch buffer, lookup, op store, decoder or BIST has work, the
       flush register will be set, ``redirect_valid`` is high, or an
       invalidate command pulse will be raised
     - The compare stage, each hit queue entry, each slot of each line
       register, the line records, each fill buffer slot, the fill stage,
       each bank of four pseudo-LRU trees
   * - Decoder
     - The decoder is busy, a miss resolves or a miss window waits
     - Each stage
   * - Queue
     - The queue can accept ops, holds a credit, has ops in the head or a
       marked op to refetch, is flushed or applies an injection, or
       ``redirect_valid`` or a credit return is seen at the pins
     - Each queue entry, each head register slot
   * - Register port (core side)
     - A request is served or an event arrives, a request is performed or
       acknowledged, or the reset notice is set
     - The counters and the snapshot
   * - BIST controller
     - The BIST will be busy, or a start pulse will be raised
     - Its state and address

The awake flops of the fetch buffer, lookup, decoder, queue and register
port are set during reset, and the BIST's is cleared. The decoder's awake
flop also qualifies the window it is offered, and it closes the fetch
buffer's decoder port while it is clear. The next flush value is formed
in the queue from the same terms as error control's flush register.

Some registers of the queue and the register port sample pins or
synchronized levels in every cycle and act on them in the same cycle, so they
run on the free-running clock outside the unit gates. They are error control
(redirect, flush, refetch, retry and head PC), the credit return register,
the register port's synchronizers, and the core-side registers that take a
request or an injection arm (the performing flag, the operation fields, the
injection requests and selects). The counters' event registers also run on
the free-running clock and load in every cycle, because an enable for them
would be the OR of events from every unit and its gate would hang on the
clock root. Synthesis gives the free-running banks that have an enable (the
operation fields and the head PC) gates of their own on ``clk``, which the
tree builder balances as sinks. A unit gate therefore closes only in cycles in which none
of its registers would change, and the ports behave exactly as with the gate
open. The fabric-domain flops of the register port are clocked by ``hclk``
and gated by bank only. Bank enables are written as clean register enables,
and synthesis gives each bank its own gate. Synthesis places no gate on a
register narrower than 4 bits, so the 3-bit pseudo-LRU trees are grouped into
banks of four sets, each with a ``clock_gate`` instance of its own in
``replacement``. Such a gate opens only in a cycle in which the registered
touch or the sweep addresses one of its sets, so the 192 tree flops are no
longer clocked in every cycle of the lookup unit, idle included. The line
aligner's records are loaded only on a take or a line write and cleared on a
flush or reset, because no other cycle changes them. Their busy bits and age
order are among those fields. A bank enable comes from flops
and short logic, never straight from an input pin or from a long chain. The
fetch buffer entry at the write pointer is written in every ready cycle for
that reason, whatever ``fetch_valid`` is. The redirect and the credit return
are registered before they drive any enable. A gate's test enable is
``scan_en``. Flow run 05 placed 120 clock gates (6 unit gates and 114 bank
gates) with 99.57% of the registers behind one. With the pseudo-LRU bank gates
and the line register slot gates, the flow's synthesis places 168 clock gates
(6 unit gates, 16 tree bank gates and 146 bank gates of its own), and the
placed design has 99.07% of its registers behind one. SLVT cells stay at or
below 25% of cells.

Beside the gates, the rules below hold wide data still where no register
takes it. Each condition is formed from flops, so it lengthens no path.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Data held at zero
     - Condition
   * - Queue write data to the rows of all four banks (section 3.5)
     - The queue is empty, no marked op is pending and the credits cover
       four ops
   * - Way select, op parity and line register inputs of a slot
       (section 3.4)
     - The slot lies at or past the op count of the line being read
   * - Fetch buffer's decoder port: window data, chunk marks, entry offset
       and the next window's first halfword
     - The decoder's awake flop is clear, so its clock is stopped and no
       decoder register can take the port

Every flop but the two reset synchronizer flops is a scan flop. The flops are
stitched into 16 chains after placement, 15 in the core domain and 1 in the
fabric domain. Chains never mix the two clock domains. In flow run 05 the
core chains held 621 flops each and the fabric chain 54 (9,369 scan flops),
so a full load of the longest chain takes about 6.2 us at 100 MHz.

10 Power grid and IR budget
===========================

10.1 Grid
---------

The grid has M1 and M2 rails on every cell row, M5 and M6 straps, and an M8
and M9 mesh. M5 straps also run over the macros and connect to their M4
supply pins. A tag macro is 8.4 um wide, which the core's M5 straps at a
5.4 um pitch cross only once or twice a rail, so the tag macros have M5 and
M6 straps of their own at a 1.08 um pitch, joined to the core's M7 straps
(flow run 25: VDD 2.20 % at full-load power, against 2.95 % without them in
run 24). The supplies come from bumps on a 50 um grid for each rail over
the whole block, with VSS offset by half a pitch. The first run's 38,221 um2
core holds about 15 bumps of each rail. The M9 straps pass over every bump of
their rail.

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

Counting every macro as enabled every cycle would give 24.8 mW. The BIST
enables the four tag macros and two data macros every cycle for its run
(section 10 of the interface specification), 9.8 mW, which is outside the
full-load case. The IR run reports that case as well.

10.4 Power targets
------------------

Three workloads are measured on the final netlist with extracted parasitics.
Full load is the miss stream of section 3.3. Idle is rename stalled with the
queue full. Hit stream has every window hitting and the decoder idle.
Standard-cell power in idle must be at most 15% of full load, and in the hit
stream at most 50%. In idle the queue, register-port and BIST unit gates are
closed, and in those units only the free-running registers of section 9 are
clocked. The fetch buffer, lookup and decoder unit gates stay open in idle,
because their awake flops are set while those units hold windows or lines,
and in idle they hold the windows and lines that wait for queue space.

The release run (run 22, the RTL of 428b984) was measured on its routed
netlist with its extracted parasitics and built clock tree. The project's
power-ratio script gave the figures below, split into the clock network,
registers and combinational logic at TT. The SPEF is one extraction, so the
SS figures use the same parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 10 10 10

   * - Window, run 22 routed
     - Cycles
     - Clock (mW)
     - Registers (mW)
     - Logic (mW)
     - TT (mW)
     - TT ratio
     - SS ratio
   * - Full load
     - 4,500
     - 4.667
     - 3.530
     - 7.374
     - 15.570
     - 1.000
     - 1.000
   * - Idle
     - 600
     - 1.851
     - 0.195
     - 0.019
     - 2.065
     - 0.133
     - 0.155
   * - Hit stream
     - 271
     - 3.422
     - 2.175
     - 4.709
     - 10.306
     - 0.662
     - 0.669

The idle ratio meets its limit at TT and the hit-stream ratio misses its limit
by 16 points. By unit, the op store took 3.47 mW of the hit stream, the queue
3.14 mW and the fetch buffer 1.37 mW, against 6.15, 2.54 and 1.46 mW at full
load. The decoder fell from 3.43 to 0.004 mW. The clock network alone takes
3.42 mW of the hit stream, a third of it. The data-macro enable rule held in
every cycle checked: one way's pair or none in the 4,500 full-load and 271
hit-stream cycles, and none in the 600 idle cycles. The enable rates give the
SRAM estimates below, each macro counted at the power of section 10.3 when
enabled every cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Window, run 22
     - Data macro-cycles a cycle
     - Tag macro-cycles a cycle
     - SRAM estimate (mW)
     - Cells and SRAM (mW)
   * - Full load
     - 1.000
     - 2.500
     - 5.500
     - 21.070
   * - Idle
     - 0.000
     - 0.000
     - 0.000
     - 2.065
   * - Hit stream
     - 1.388
     - 1.816
     - 5.647
     - 15.953

Run 15's routed netlist, before the rules below, gave 17.031 mW at full load,
14.7% in idle and 65.8% in the hit stream at TT.

The rules of section 9 stop the logic that a bypassed group, a short line or
a stopped decoder does not use, and the tree bank gates stop the replacement
state between its updates. Their effect was
measured with the project's power-ratio script on the placed netlists (flow
stage 9) of the RTL without and with them, at TT. A placed netlist has no
clock tree and no parasitics, so the script takes ideal clocks and pin loads
only. Its figures therefore differ from the routed netlist's, and only the
routed ratios above are judged. The placed results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard-cell power, placed netlist, ideal clocks, TT
     - Without the rules
     - With the rules
     - Change
   * - Full load (mW)
     - 8.055
     - 7.641
     - -0.414
   * - Hit stream (mW)
     - 5.616
     - 4.670
     - -0.946
   * - Idle (mW)
     - 0.260
     - 0.226
     - -0.034
   * - Hit stream against full load
     - 0.697
     - 0.611
     -
   * - Idle against full load
     - 0.032
     - 0.030
     -

Each rule's share of the hit-stream saving is given below from the same two
runs. The full load also loses the queue's write-side toggling, because its
groups are bypassed to the head registers as well (queue unit 1.564 to
1.134 mW). With ideal clocks a flop's clock pin switches with no slew, so the
savings of the tree gates and the line register slot gates are understated.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Rule
     - Measured item, hit stream
     - Before (mW)
     - After (mW)
   * - Queue write selects closed
     - Queue unit
     - 1.963
     - 1.529
   * - Line register slots below the op count
     - Op store unit
     - 1.775
     - 1.584
   * - Line register slots below the op count
     - Line register flops
     - 0.887
     - 0.653
   * - Pseudo-LRU bank gates
     - Tree flops (idle 0.027 to 0.000 mW)
     - 0.028
     - 0.011
   * - Decoder port closed
     - Decoder unit
     - 0.229
     - 0.005

The rules cost 444 cells and 49 um2 in the flow's synthesis (44,149 to 44,593
cells, 19,498 to 19,547 um2), mostly the per-slot way select and the extra
gates. The placed design with the rules has no setup violation at the slow
corner with ideal clocks (worst slack +16.7 ps, on a path into the queue
rows). The decoder port's select now starts at the decoder's awake flop,
which leaves +22.7 ps on the path into the decoder's slice registers.

A hit path without the line registers was also tried (run 30). Lines stay at
the data macro outputs, which hold their read data, and a read of a way that
still holds a line first copies that line into a spill register. On the
placed netlist the hit stream rose from 0.617 to 0.680 of full load, because
reads run about two cycles ahead of the aligner and 186 of 189 line reads
found their way still holding a line. Without the copies a read waits for
its way, and the hit stream falls to 2.16 ops a cycle. The RTL does not take
the change.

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
     - Tag macro output to the hit queue and lookup result registers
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

Cycle 1 also carries the predecode of the window's instruction starts, a
prefix of four multiplexer levels over the halfword length bits, beside the
short tag address path. It gives the next window's entry offset, so no cycle
of the hit path waits for the previous window's result. Cycle 2 is the tag
path. Its longest chain is the 64-bit tag parity tree and the compares
(6 levels) and the hit gating (2 levels). The prefix count that finds line
B's key from the registered instruction starts runs in parallel with the tag
read, so finding line B adds no levels. Cycle 4 is the data path. It carries
the longest wires, from the upper macro row down a channel and across to the
line registers.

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
the hold buffers on about 680 inputs come on top of the synthesized count of
section 7.


12 Verification and sign-off
============================

The level is ``op_cache``, and its limits are in
``signoff/op_cache.limits.toml``. The self-checking testbench compares every
op at the pins with a reference model, and checks the handshakes, the credit
bound, the refetch PC and the register values against this specification and
the interface specification. Its runs are selected with ``+test=NAME`` and are
listed below. The ``random`` run is made with ``+seed=1`` and ``+seed=2``, so
the bench has twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - Full-load miss stream of 2,400 windows of eight 32-bit instructions,
       checked to decode four ops a cycle, then rename stalled with the queue
       full. Gives the activity for the power and IR runs.
   * - ``hits``
     - Warm passes of 128 two-line windows between two redirects, with
       credits returned at once and two cycles late. Hit latency after
       redirects and on windows presented one at a time. Mixed and varied
       line lengths, the replacement order, windows of 8 and 1 ops at four
       ops a cycle, and lines that differ in one PC tag bit. Prints
       ``FIGURE hit_ops_per_cycle`` and ``FIGURE hit_latency_cycles``.
   * - ``compressed``
     - Code dense in compressed instructions, every RVC encoding with the
       reserved ones, straddling instructions at every window edge and every
       entry offset, a straddling instruction issued alone, and a window
       whose line B is already cached from a later entry.
   * - ``errors``
     - Fetch chunk errors at every position, across a straddle, ahead of the
       entry and on hits. A hard fault delivered with ``op_flag``, the retry
       state cleared by a redirect, injection at each source, also on a
       window dropped at a fence, a bad op behind a full queue, the refetch
       invalidating one line from any line register and any way, a refetch
       PC carried through bit 47, and the counters past 64.
   * - ``redirects``
     - Random and back-to-back redirects, a redirect at every distance from
       a marked op, a redirect in the cycle of ``refetch_valid`` and in the
       cycles after it, credits at zero and at the maximum, redirects into a
       hit stream with the credit balance and the rate checked after them,
       translation mode switches, also during a fill, and a redirect in the
       first cycle after ``rst_n``.
   * - ``resets``
     - Each reset alone in mid-traffic, a window, a redirect and accesses in
       the first cycles after each, short ``hresetn`` pulses, and each reset
       during the wait states of a core-register read.
   * - ``reset_read``
     - ``rst_n`` falling once in each interval between the clock edges of a
       read of ``REFETCHES`` at 3, from its address phase to its end. Each
       read must end in ERROR, or OKAY with 3, and in ERROR when its address
       phase comes after the fall. Then, for three ``rst_n`` pulse lengths at
       two phases, the first ``hclk`` edge served after the reset, which must
       give a read 5 wait states and a write 5, and the edge after it, which
       must give a read 4.
   * - ``ahb``
     - Reset values, unmapped offsets, back-to-back write and read, disarmed
       injections, IDLE transfers, read-only registers, snapshots while
       errors arrive, the invalidate command and the cache enable.
   * - ``bist``
     - BIST in mid-traffic, during hits, with a straddling instruction
       pending, with a redirect, with rename stalled and after an injection.
   * - ``fence``
     - Rewritten code behind a fenced redirect, a redirect during the sweep,
       the invalidate command during hits, with a straddling instruction
       pending and in mid-traffic, and a fenced redirect into the translated
       mode.
   * - ``random``
     - Random mix of streams, redirects, faults, credit stalls, resets,
       commands and one BIST.

``hit_ops_per_cycle`` is counted over a warm pass from its first op at the pins
to its last, with rename returning every credit at once. The refill after the
redirect is printed apart. ``hit_latency_cycles`` is the longest count from a
hit's acceptance to its first op at the pins without contention. The RTL
asserts the data-macro enable rule in every cycle of every run.

All twelve runs pass on the RTL. They give ``hit_ops_per_cycle`` = 4.000 and
``hit_latency_cycles`` = 6, and 4.00 ops a cycle on windows of 8 and 1 ops.

The project's own scripts measure what ``signoff`` does not: utilization, pin
sides and order, macro orientation and halos, layers, scan chains and the
scan share, the clock-gated share, the SLVT share, skew and insertion delay,
the power ratios, the macro enable rule, a scan shift simulation, a
four-state reset simulation, and the BIST simulation on the final netlist.
On the release run (run 22) the floorplan and scan checks, the reset X
simulation, the scan shift simulation and the BIST simulation pass, and the
idle ratio and the macro enable rule are met. The hit-stream ratio misses
(section 10.4). Figures without a run named beside them are estimates.
