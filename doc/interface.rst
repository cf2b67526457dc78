==================
op_cache interface
==================

1 Ports
=======

1.1 Port list
-------------

Every port of ``op_cache`` is listed below. A budget is the external delay
allowed against the clock at the block's clock pin, in the functional mode.
In the shift mode every port has 3,000 ps in each direction at a 10 ns
period, and the ports marked shift are timed only then.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 9 8 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ps)
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     -
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - none
     - north
     - 1,176.5 max
     - Core-domain reset, active low, asynchronous assertion
   * - ``fetch_valid``
     - in
     - 1
     - ``clk``
     - south
     - 470 in
     - A window is presented
   * - ``fetch_ready``
     - out
     - 1
     - ``clk``
     - south
     - 530 out
     - The block takes a window in this cycle if one is presented
       (section 2.2)
   * - ``fetch_pc``
     - in
     - 48
     - ``clk``
     - south
     - 470 in
     - Target PC of a stream's first window, else the window base
   * - ``fetch_data``
     - in
     - 256
     - ``clk``
     - south
     - 470 in
     - Window, halfword h in bits 16h+15 to 16h
   * - ``fetch_parity``
     - in
     - 8
     - ``clk``
     - south
     - 470 in
     - Even parity, bit k over ``fetch_data[32k+31:32k]``
   * - ``redirect_valid``
     - in
     - 1
     - ``clk``
     - south
     - 590 in
     - Branch redirect, flushes the block
   * - ``redirect_fence``
     - in
     - 1
     - ``clk``
     - south
     - 590 in
     - With ``redirect_valid``, invalidate every line first
   * - ``redirect_translated``
     - in
     - 1
     - ``clk``
     - south
     - 590 in
     - With ``redirect_valid``, the new stream is fetched translated
   * - ``redirect_pc``
     - in
     - 48
     - ``clk``
     - south
     - 590 in
     - Target PC, informational only
   * - ``refetch_valid``
     - out
     - 1
     - ``clk``
     - south
     - 530 out
     - Refetch request, one cycle
   * - ``refetch_pc``
     - out
     - 48
     - ``clk``
     - south
     - 530 out
     - PC of the marked op, qualified by ``refetch_valid``, not reset
   * - ``op_valid``
     - out
     - 4
     - ``clk``
     - south
     - 530 out
     - Slot s holds an op, contiguous from slot 0
   * - ``op_flag``
     - out
     - 4
     - ``clk``
     - south
     - 530 out
     - Slot s holds an op that failed parity twice. Bits 3 to 1 are
       always 0.
   * - ``op_data``
     - out
     - 256
     - ``clk``
     - south
     - 530 out
     - Slot s in bits 64s+63 to 64s (section 5), qualified by
       ``op_valid[s]``, not reset
   * - ``op_credit``
     - in
     - 3
     - ``clk``
     - south
     - 470 in
     - Credits returned by rename, 0 to 4 a cycle
   * - ``hclk``
     - in
     - 1
     -
     - north
     -
     - AHB-Lite fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - 1,250 in
     - Fabric-domain reset, active low, synchronous
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - north
     - 1,250 in
     - Subordinate select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - north
     - 1,250 in
     - Byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - north
     - 1,250 in
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - 1,250 in
     - Write when 1
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - north
     - 1,250 in
     - Ignored, every access is taken as 32 bits
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - 1,250 in
     - Write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - north
     - 1,250 in
     - The previous transfer has ended
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - 1,250 out
     - Low for a wait state
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - north
     - 1,250 out
     - 1 for ERROR
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - 1,250 out
     - Read data
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     -
     - 0 in the functional mode, bypasses the ``rst_n`` synchronizer
   * - ``scan_en``
     - in
     - 1
     - shift
     - north
     -
     - 0 in the functional mode, test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - shift
     - north
     -
     - Scan chain inputs, stitched to the chains after placement
   * - ``scan_out``
     - out
     - 16
     - shift
     - north
     -
     - Scan chain outputs, tied to 0 before the chains are stitched

The south edge holds 681 pins and the north edge 124. Their order is given in
the integration notes.

1.2 Conventions
---------------

Every ``clk`` port is sampled or driven at the rising edge of ``clk``, and
every AHB-Lite port at the rising edge of ``hclk``. Cycle numbers in this
document count ``clk`` cycles unless they are marked as ``hclk`` cycles. An
input in cycle c is the value sampled at the rising edge that ends cycle c,
and an output in cycle c is the value driven after the rising edge that
starts it.

Every output is driven from a flop, with these exceptions. ``fetch_ready`` is
the AND of a ready flop, the inverted ``refetch_valid`` flop and the
synchronized reset. ``op_valid`` and ``op_flag`` are the AND of their head
register flops, the inverted registered ``redirect_valid`` of the previous
cycle and the synchronized reset. ``refetch_valid`` is the AND of its flop and
the synchronized reset. The synchronized reset falls asynchronously with
``rst_n``, so a fall of ``rst_n`` shortly before a clock edge can still leave
these outputs at 1 at that edge; the neighbours share ``rst_n`` and discard
such a transfer. ``scan_out`` is tied to 0 until the chains are stitched.

A field qualified by a valid bit (``op_data`` by ``op_valid``, ``refetch_pc``
by ``refetch_valid``) has no meaning while that bit is 0. ``op_data`` and
``refetch_pc`` have no reset, so they are unknown in simulation until they
are first loaded. ``refetch_pc`` is loaded by the first window accepted after
``rst_n``. ``op_flag[0]`` is 1 only with ``op_valid[0]``. The inputs qualified
by ``redirect_valid`` are ignored while it is 0.

2 Fetch response
================

2.1 Windows
-----------

A window is transferred in a cycle in which ``fetch_valid`` and
``fetch_ready`` are both high. The block does not depend on ``fetch_valid``
or the window staying stable while ``fetch_ready`` is low.

For the first window after a reset, redirect or refetch, ``fetch_pc`` is the
target PC, with ``fetch_pc[0]`` = 0. Its entry offset, the halfword at which
decoding starts, is ``fetch_pc[4:1]``. For every later window ``fetch_pc`` is
the window base, with ``fetch_pc[4:0]`` = 0, and each base is the previous
base plus 32. The block keeps the entry offset of a later window itself. It
is 1 when the previous window's last instruction straddles into this window,
and 0 otherwise. The example below shows a stream that starts at a target
PC and has a 32-bit instruction at 0x8000101E.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Window
     - ``fetch_pc``
     - Entry offset used by the block
   * - First
     - 0x80001006
     - 3, from ``fetch_pc[4:1]``
   * - Second
     - 0x80001020
     - 1, because the instruction at 0x8000101E ends at 0x80001022
   * - Third
     - 0x80001040
     - 0 or 1, from the second window's last instruction

A window keeps the stream's translation mode, which is 0 after ``rst_n`` and
is set by ``redirect_translated`` of each redirect. A refetch keeps the mode.

2.2 fetch_ready
---------------

The fetch buffer holds four windows. ``fetch_ready`` is computed a cycle
ahead, counting a window as taken in every cycle in which it is high, so it
can fall for a cycle while an entry is still free. It is low in each case
below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Cycles with ``fetch_ready`` low
   * - Core domain in reset
     - From the moment ``rst_n`` falls, without waiting for a clock edge. After
       release it rises at the end of the sweep, at the 67th rising edge of
       ``clk`` after ``rst_n`` rises, or at the 66th when a redirect without
       a fence is sampled at the 65th.
   * - Fenced redirect in cycle r
     - From cycle r+2 until it rises in L+2, where L is the last cycle of the
       sweep, r+65 or r+66 (section 3.1). It rises in L+1 instead when a
       window accepted in r+1 still waits in the fetch buffer in L-1, or when
       a redirect without a fence is taken in L-1.
   * - Invalidate command or BIST
     - From a cycle before the end of the ``COMMAND`` write's data phase
       until the sweep or the March run has ended (section 10)
   * - Refetch
     - The cycle in which ``refetch_valid`` is high
   * - Fetch buffer full
     - Every cycle in which, counting a window taken in the cycle before,
       no entry would be left for a window taken in this cycle

``fetch_ready`` rises in the cycle after a sweep's last cycle only when the
fetch buffer's clock gate is already open in that last cycle, because the gate
otherwise opens one cycle before the ready flop can change. The gate is open
when a window waits in the fetch buffer in the cycle before the last, and when
the fetch buffer is flushed in the last cycle, by a redirect without a fence
taken in the cycle before or by a refetch raised in the last cycle. In every
case no window is accepted before the sweep has written its last set.

2.3 Timing
----------

The table below shows a stream of windows that hit, without contention. The
first window is accepted in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Cycle
     - ``fetch_valid``
     - ``fetch_ready``
     - Effect
   * - 0
     - 1
     - 1
     - First window accepted, ``fetch_pc`` = target PC
   * - 1
     - 1
     - 1
     - Second window accepted, ``fetch_pc`` = base
   * - 2
     - 1
     - 1
     - Third window accepted
   * - 6
     - 1
     - 1 or 0
     - The first window's first ops are at the op pins

A hit takes at most 6 cycles from acceptance to its first ops at the pins,
and a miss 7, when the queue is empty and the credits cover the first group.
The ops of later windows follow at up to four a cycle. A window of eight ops
takes two cycles of the op pins, so such a stream holds ``fetch_ready`` low
about every other cycle once the fetch buffer has filled.

3 Redirect and refetch
======================

3.1 Redirect
------------

A redirect is taken in every cycle in which ``redirect_valid`` is high and the
core domain is out of reset. It needs no handshake. When it is high in cycle
r, the block does the following.

* Every window accepted in cycle r or before is dropped.
* The ops on the pins in cycle r are delivered. Every op that is not on the
  pins by cycle r is dropped.
* In cycle r+1, ``op_valid`` and ``refetch_valid`` are 0.
* The window accepted in cycle r+1 or later is the first of the new stream.
* The new stream's translation mode is ``redirect_translated``.
* The retry state (section 7) is cleared.
* A refetch that the block decides in cycle r is cancelled (section 3.2).
* With ``redirect_fence`` high, a sweep invalidates every line before the new
  stream is looked up. The sweep runs in cycles r+2 to r+65, and a sweep
  already running starts again from its first set. A window accepted in
  cycle r+1 waits in the fetch buffer until the sweep has ended.
* When the fenced redirect comes in the last cycle of a running sweep, with
  no window in the fetch buffer, no redirect in cycle r-1 or r+1 and no
  invalidate command taken by the core domain in r+2, the lookup clock is
  gated off in cycle r+2. The new sweep then writes its first set in r+3 and
  ends in r+66.

``redirect_pc`` is not used, since the new stream's PC comes from
``fetch_pc`` of its first window. The redirect cycle by cycle is shown below.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Inputs
     - Outputs and effect
   * - r
     - ``redirect_valid`` = 1 with its fence and mode. A window presented
       with ``fetch_ready`` high is accepted and dropped.
     - The ops on the pins are delivered.
   * - r+1
     - The fetch unit may present the new stream's first window, with
       ``fetch_pc`` = target PC.
     - ``op_valid`` = 0 and ``refetch_valid`` = 0. A window accepted now is
       kept.
   * - r+2 to r+65
     -
     - After a fenced redirect, ``fetch_ready`` = 0 for the sweep. It rises
       in r+66, r+67 or r+68 (section 2.2).
   * - r+7
     -
     - Earliest first ops of the new stream, from a hit of the window
       accepted in r+1 after a redirect without a fence. A miss gives them
       in r+8.

Ops loaded into the head registers for cycle r+1 are not sent, and rename
returns no credit for them. The block gives their credits back to its own
counter (section 4.3).

3.2 Refetch
-----------

The block decides a refetch in the cycle in which a marked op is the next op to
be delivered, no flush is in progress and the block is not in the retry state
(section 7), whatever the credits. Call the next cycle f. In cycle f it raises
``refetch_valid`` for exactly one cycle, with ``refetch_pc`` equal to the PC of
the marked op, and ``fetch_ready`` is 0. Every window accepted before cycle f
is dropped, and the window accepted in cycle f+1 or later is the first of a
stream that starts at ``refetch_pc``. The translation mode is kept. The refetch
cycle by cycle is shown below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Outputs and effect
   * - f-1
     - The marked op is the next op. The ops older than it are on the pins
       in this cycle or were before it. No op is loaded for cycle f.
   * - f
     - ``refetch_valid`` = 1 and ``refetch_pc`` = the marked op's PC.
       ``fetch_ready`` = 0 and ``op_valid`` = 0. The marked op's line, if it
       came from the cache, is invalidated.
   * - f+1
     - ``op_valid`` = 0. The fetch unit may present the first window of the
       stream at ``refetch_pc``, and ``fetch_ready`` may be 1.
   * - f+7
     - Earliest first op of the refetched stream, from a hit of the window
       accepted in f+1. A miss gives it in f+8.

A refetch is never raised in the cycle after a redirect or in the cycle after
another refetch. When ``redirect_valid`` is high in cycle f-1, no refetch is
raised, and the redirect proceeds as in section 3.1. When ``redirect_valid``
is high in cycle f, the redirect wins. The fetch unit follows the redirect,
the block treats the refetch as cancelled, and cycle f+1 is cycle r+1 of
section 3.1. Section 12 lists the outcome of every such case.

4 Decoded ops and credits
=========================

4.1 Slots
---------

Up to four ops leave in a cycle. ``op_valid`` is contiguous from slot 0, and
slot 0 holds the oldest op. Ops leave in program order across cycles. An op
on the pins with its ``op_valid`` bit high is transferred, since the
interface has no ready signal. ``op_flag[0]`` is 1 only for an op delivered
after a repeated error (section 7), and ``op_flag[3:1]`` are always 0.

4.2 Head registers and bypass
-----------------------------

The op pins are driven by four head registers. A group of up to four ops from
the op store or the decoder is loaded into them directly, and is on the pins
in the next cycle, when the queue is empty, no marked op is pending, and the
credits cover every op of the group. Otherwise the whole group is written to
the queue, and its first ops reach the pins two cycles later at the earliest.
From the queue the head registers load up to four ops a cycle, in order, up
to the first marked op and within the credits. The six-cycle hit latency
holds only for a group that is bypassed.

4.3 Credits
-----------

The block holds a credit counter. It is ``RENAME_CREDITS`` (16) after
``rst_n``, falls by one for every op sent, and rises by ``op_credit`` each
cycle. Only ``rst_n`` restarts it. Rename returns one credit for every op
sent, including ops that it discards after a redirect and the ops on the pins
in the redirect cycle. ``op_credit`` is registered before use, so a credit
returned in cycle c can carry an op that is on the pins in cycle c+2 at the
earliest. The block never sends more ops than it holds credits. Precisely,
for every cycle t, the ops sent in cycles up to t never exceed
``RENAME_CREDITS`` plus the credits returned in cycles up to t-2.
Ops loaded into the head registers for the cycle after a redirect are masked
from ``op_valid`` and not sent, so the block gives their credits back to its
counter in that cycle.

The credit loop is shown below. The counter holds 4 credits before cycle t,
and the queue holds more than four ops.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Cycle
     - ``op_valid``
     - ``op_credit``
     - Effect
   * - t
     - 1111
     - 0
     - Four ops are transferred, and the counter is at 0.
   * - t+1
     - 0000
     - 4
     - Rename returns their credits.
   * - t+2
     - 0000
     - 0
     - The returned credits load four ops into the head registers.
   * - t+3
     - 1111
     - 0
     - The four ops sent with those credits are at the pins.

With rename returning each credit in the cycle after its op, 12 credits are
in flight at four ops a cycle. Rename may take up to two cycles to return a
credit and the block still sends four ops a cycle. A return delay of d cycles
limits the rate to 16/(d+2) ops a cycle.

4.4 Credits at zero and at the maximum
--------------------------------------

With the counter at zero no op is sent. Ops wait in the queue, and when it is
full the pipeline and the fetch buffer stall and ``fetch_ready`` falls. A
refetch is still raised when a marked op becomes the next op. The counter
reaches ``RENAME_CREDITS`` when every op sent has been credited, and rename
then returns nothing. A return that would raise the counter above
``RENAME_CREDITS``, or a value of 5 to 7 on ``op_credit``, is a protocol
error of rename. The block's behaviour after it is undefined, and the
testbench flags it. Credits returned in the cycle in which ops are sent are
counted in the same update as the ops.

5 Op format
===========

5.1 Fields
----------

Every op is 64 bits. In the table below, x is the 32-bit instruction, or for
a compressed instruction its standard 32-bit expansion from the expansion
table of the "C" chapter of the RISC-V unprivileged ISA.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Value
   * - 63
     - parity
     - Even parity, op[63] = XOR of op[62:0]
   * - 62
     - compressed
     - 1 for a 16-bit instruction (2 bytes), 0 for a 4-byte one
   * - 61
     - illegal
     - 1 for an illegal or reserved encoding (section 6), and then op[60:0]
       = 0
   * - 60
     - writes_int
     - The op writes an integer rd and rd is not 0
   * - 59
     - writes_fp
     - The op writes an FP rd
   * - 58
     - control
     - JAL, JALR or BRANCH
   * - 57
     - memory
     - LOAD, STORE, LOAD-FP, STORE-FP or AMO
   * - 56
     - system
     - SYSTEM or MISC-MEM opcode
   * - 55
     - fp
     - LOAD-FP, STORE-FP, OP-FP, MADD, MSUB, NMSUB or NMADD
   * - 54:50
     - opcode
     - x[6:2]
   * - 49:47
     - funct3
     - x[14:12]
   * - 46:42
     - rs2
     - x[24:20]
   * - 41:37
     - rs1
     - x[19:15]
   * - 36:32
     - rd
     - x[11:7]
   * - 31:0
     - imm
     - By the opcode of x (section 5.2)

The op carries its instruction length in bit 62, so rename can follow the PC
from the last redirect. An op of an illegal 32-bit encoding, and of an
encoding of 48 bits or more, counts as 4 bytes.

5.2 Immediate and write flags
-----------------------------

The immediate is formed from x by the opcode's type, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Type
     - Opcodes
     - imm[31:0]
   * - I
     - OP-IMM, OP-IMM-32, LOAD, LOAD-FP, JALR, SYSTEM, MISC-MEM
     - sext(x[31:20])
   * - S
     - STORE, STORE-FP
     - sext({x[31:25], x[11:7]})
   * - B
     - BRANCH
     - sext({x[31], x[7], x[30:25], x[11:8], 0})
   * - U
     - LUI, AUIPC
     - {x[31:12], 12'b0}
   * - J
     - JAL
     - sext({x[31], x[19:12], x[20], x[30:21], 0})
   * - R and R4
     - OP, OP-32, OP-FP, AMO, MADD, MSUB, NMSUB, NMADD
     - {25'b0, x[31:25]}

``writes_int`` is set for LUI, AUIPC, JAL, JALR, LOAD, OP-IMM, OP-IMM-32, OP,
OP-32, AMO, SYSTEM with funct3 not 0 (the CSR instructions), and the OP-FP
instructions that write an integer register (FEQ, FLT, FLE, FCLASS, FMV.X.W,
FMV.X.D and FCVT to an integer), each only when rd is not 0. ``writes_fp`` is
set for LOAD-FP, MADD, MSUB, NMSUB, NMADD, and every other OP-FP instruction.

6 Legality
==========

An op is legal when x is a valid RV64IMAFDC, Zicsr or Zifencei encoding,
under the rules below. Every other encoding sets ``illegal``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Encoding
     - Rule
   * - 32-bit (x[1:0] = 11)
     - Legal when the opcode, funct3 and funct7 (or funct5 and fmt) name an
       RV64IMAFD, Zicsr or Zifencei instruction, and rs2 has the value that
       the ISA fixes where it fixes one (FSQRT rs2 = 0, FCVT to or from an
       integer rs2 0 to 3, FCVT.S.D rs2 = 1, FCVT.D.S rs2 = 0, FMV and
       FCLASS rs2 = 0, LR rs2 = 0). The FP fmt field must be S or D.
   * - 48 bits or more (x[1:0] = 11, x[4:2] = 111)
     - Illegal, taken as a 4-byte instruction
   * - Shift immediates
     - SLLI and SRLI have x[31:26] = 000000 and SRAI 010000. The W forms have
       x[31:25] = 0000000, or 0100000 for SRAIW.
   * - SYSTEM, funct3 = 0
     - Legal only for imm12 = 0x000 (ECALL), 0x001 (EBREAK), 0x102 (SRET),
       0x302 (MRET) and 0x105 (WFI), or x[31:25] = 0001001 (SFENCE.VMA)
   * - SYSTEM, funct3 = 4
     - Illegal
   * - Not checked
     - FENCE fm, rs1 and rd. FENCE.I imm, rs1 and rd. SFENCE.VMA rd. The rs1
       and rd of ECALL, EBREAK, SRET, MRET and WFI. The FP rounding mode.
   * - 16-bit (x[1:0] not 11)
     - Legal unless reserved, as listed below. HINTs are legal and expand
       normally, the shifts with a zero shift amount included.

The reserved 16-bit encodings are listed below. Each sets ``illegal`` and
counts as 2 bytes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Instruction
     - Reserved case
   * - C.ADDI4SPN
     - nzuimm = 0, the all-zero halfword included
   * - Quadrant 0, funct3 = 100
     - Every encoding
   * - C.LWSP, C.LDSP
     - rd = 0
   * - C.JR
     - rs1 = 0
   * - C.ADDIW
     - rd = 0
   * - C.LUI
     - nzimm = 0, for every rd (rd = 2 is C.ADDI16SP)
   * - C.ADDI16SP
     - nzimm = 0
   * - C.SUBW, C.ADDW group
     - The reserved minor opcodes (x[12] = 1, x[11:10] = 11, x[6:5] = 10
       or 11)

7 Marks, refetch and op_flag
============================

An op is marked when a fetch chunk that its instruction's bytes overlap fails
parity, when it was read from a line with bad op parity, or when it was read
from a queue entry with bad parity. A straddling instruction of a window that
is decoded is marked when its upper half fails in chunk 0 of the next window,
and one delivered from a line is not. A failing chunk ahead of the entry
offset marks nothing. These marks follow the possibly-incorrect bit
of "Techniques to Reduce the Soft Error Rate of a High-Performance
Microprocessor" (section 4.2). Ops older than the first marked op are
delivered. When the marked op is the next op to be delivered, it and every
younger op are dropped, the line it came from (if it came from the cache) is
invalidated, the block flushes, and ``refetch_valid`` rises for one cycle
with the op's PC (section 3.2). A window with any failing chunk is never
filled, so a refetch after a fetch error finds no line to invalidate. When
two ops of one group are marked, the older one decides.

The head PC loads ``fetch_pc`` of the first window accepted after a reset,
redirect or refetch. It advances by 2 or 4 for each op loaded into the head
registers, so it holds the PC of the oldest op on the pins, or of the next op
when no op is on the pins. It gives ``refetch_pc``.

After a refetch the block is in the retry state. If the first op delivered
after it, the op at ``refetch_pc``, is marked again, it is delivered in slot 0
with ``op_flag[0]`` set instead of being refetched a second time. That first
op ends the retry state either way, so at most one op a cycle is flagged and
only in slot 0. ``op_flag`` is 0 on every other op. A redirect clears the
retry state. The ``op_flag`` policy keeps a hard fault from holding the core
in a refetch loop. The core decides at commit what a flagged op means.

8 Register port
===============

8.1 Transfers
-------------

The register port is an AHB-Lite subordinate on ``hclk``. A transfer starts
when ``hsel``, ``hready`` and ``htrans[1]`` (NONSEQ or SEQ) are high in its
address phase. IDLE and BUSY transfers, and cycles without ``hsel``, get a
zero-wait OKAY response and change nothing. ``hsize`` is ignored and every
access is taken as a 32-bit word at ``haddr[11:2]``. A byte or halfword write
therefore writes the whole word with ``hwdata``.

Fabric-domain registers (``CONTROL``, ``INJECT`` and every unmapped offset)
are served with no wait state, also in the first cycle after ``hresetn``
rises. A write to one of them takes effect at the end of its data phase, and
a read in the next address phase returns the new value.

Every other mapped offset is a core-domain register. A read of one is served
by a request and acknowledge handshake with the core domain, which returns a
snapshot of the addressed register. A write to ``COMMAND`` completes when the
core domain has taken the command. Writes to the read-only core registers go
through the same handshake and change nothing, and a read of ``COMMAND``
returns 0 after it. Offsets not in the register map read 0, ignore writes and
answer OKAY with no wait state.

8.2 Wait states
---------------

A core-domain access holds ``hreadyout`` low for the wait states listed
below, in ``hclk`` cycles, with ``clk`` at 850 MHz and ``hclk`` at 400 MHz.
The count depends on the phase of the two clocks and on the idle cycles
before the address phase. These are the ``hclk`` cycles after the last data
cycle of the previous core-domain access, so an access whose address phase is
in that last data cycle has none. Fabric-register accesses and IDLE transfers
in between count as idle. The handshake is idle after three idle cycles for a
read and two for a write.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Read
     - Write
   * - No idle cycle
     - 6 or 7
     - 6 or 7
   * - 1 idle cycle
     - 5 or 6
     - 5 or 6
   * - 2 idle cycles
     - 4 or 5
     - 5
   * - Handshake idle
     - 4
     - 5
   * - First access after ``hresetn`` rises, address phase in the first or
       second cycle after it
     - 6 in the first cycle, 5 in the second
     - 6 in the first cycle, 5 in the second
   * - First access after ``hresetn`` rises, address phase in a later cycle
     - 4
     - 5
   * - First edges served after a core reset (section 11.1)
     - 5 at the first edge served, 4 from the next
     - 5
   * - Any core-domain access
     - never more than 10
     - never more than 10

A core-register read that ``hresetn`` cut short adds no wait state to the
first access after the release. Its acknowledge falls in the core domain at
the third rising edge of ``clk`` after the first ``hclk`` edge of the reset
at the latest, 3.53 ns after that edge, while ``hresetn`` lasts at least 2
``hclk`` cycles, 5 ns (integration notes, section 3.3).

Any access to a core-domain register while the core domain is in reset, or
in the cycles after it given in section 11.1, gets an ERROR response. When the
core domain enters reset during the wait states of an access, that access
ends with an ERROR response as well, unless the core domain had already
served it. Such an access may end OKAY, and a command that it carried is then
abandoned by the reset. An ERROR response takes two cycles, as
AHB-Lite defines. In its first cycle ``hreadyout`` is 0 and ``hresp`` is 1, and
in its second cycle both are 1. ``hrdata`` has no meaning during an ERROR
response, and a ``COMMAND`` write that ends in ERROR is not carried out.

8.3 Timing
----------

A write to a fabric register followed by a read of it is shown below in
``hclk`` cycles. The read returns the value just written.

.. list-table::
   :header-rows: 1
   :widths: 8 36 16 10 10 20

   * - Cycle
     - Address phase
     - ``hwdata``
     - ``hreadyout``
     - ``hresp``
     - ``hrdata``
   * - 1
     - NONSEQ write 0x000
     -
     - 1
     - OKAY
     -
   * - 2
     - NONSEQ read 0x000
     - 0x00000000
     - 1
     - OKAY
     -
   * - 3
     - IDLE
     -
     - 1
     - OKAY
     - 0x00000000

A read of a core-domain register with four wait states is shown below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 14 12 30

   * - Cycle
     - Address phase
     - ``hreadyout``
     - ``hresp``
     - ``hrdata``
   * - 1
     - NONSEQ read 0x020
     - 1
     - OKAY
     -
   * - 2 to 5
     - IDLE
     - 0
     - OKAY
     -
   * - 6
     - IDLE
     - 1
     - OKAY
     - Snapshot of ``FETCH_ERRORS``

An access to a core-domain register while the core domain is in reset is
shown below. The manager may cancel the following transfer during the first
cycle of the ERROR response.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 16 20

   * - Cycle
     - Address phase
     - ``hreadyout``
     - ``hresp``
     - ``hrdata``
   * - 1
     - NONSEQ read 0x00C
     - 1
     - OKAY
     -
   * - 2
     - IDLE
     - 0
     - ERROR
     -
   * - 3
     - IDLE
     - 1
     - ERROR
     - No meaning

9 Register map
==============

9.1 Registers
-------------

The registers are listed below. Every register is 32 bits wide and accessed
as a word.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Offset
     - Name
     - Access
     - Domain
     - Content
   * - 0x000
     - ``CONTROL``
     - RW
     - fabric
     - Cache enable
   * - 0x004
     - ``COMMAND``
     - WO
     - core
     - Invalidate and BIST start, reads 0
   * - 0x008
     - ``INJECT``
     - RW
     - fabric
     - Parity injection
   * - 0x00C
     - ``STATUS``
     - RO
     - core
     - Invalidate and BIST status
   * - 0x010
     - ``BIST_FAIL``
     - RO
     - core
     - BIST result per macro
   * - 0x020
     - ``FETCH_ERRORS``
     - RO
     - core
     - Windows with a failing chunk
   * - 0x024
     - ``STORE_ERRORS``
     - RO
     - core
     - Ops read from a line with bad parity
   * - 0x028
     - ``QUEUE_ERRORS``
     - RO
     - core
     - Ops read from the queue with bad parity
   * - 0x02C
     - ``TAG_ERRORS``
     - RO
     - core
     - Tag words with bad parity in a lookup
   * - 0x030
     - ``REFETCHES``
     - RO
     - core
     - Cycles with ``refetch_valid`` high
   * - 0x034
     - ``FLAGGED_OPS``
     - RO
     - core
     - Ops delivered with ``op_flag`` set

9.2 Fields
----------

The fields of each register are listed below. Bits not listed read 0 and
ignore writes. Writes to read-only registers are ignored. Fabric registers
reset with ``hresetn`` and core registers with ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 16 8 18 9 9 40

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``CONTROL``
     - 0
     - ``cache_enable``
     - RW
     - 1
     - 0 makes every lookup miss and stops fills. Lines already filled stay.
   * - ``COMMAND``
     - 0
     - ``invalidate_all``
     - W1
     - 0
     - Write 1, with bit 1 at 0, to drain the block and sweep every line
       invalid.
   * - ``COMMAND``
     - 1
     - ``bist_start``
     - W1
     - 0
     - Write 1 to drain the block and run the BIST. Bit 0 is then ignored,
       since the BIST leaves every line invalid.
   * - ``INJECT``
     - 0
     - ``fetch_arm``
     - RW
     - 0
     - Arms a flip of stored parity bit ``fetch_chunk`` of the next window
       accepted (section 9.4).
   * - ``INJECT``
     - 1
     - ``store_arm``
     - RW
     - 0
     - Arms a flip of bit 63 of op ``store_op`` of the next line filled.
   * - ``INJECT``
     - 2
     - ``queue_arm``
     - RW
     - 0
     - Arms a flip of bit 63 of the oldest op of the next group written into
       the queue. A bypassed group is not written.
   * - ``INJECT``
     - 10:8
     - ``fetch_chunk``
     - RW
     - 0
     - Chunk for ``fetch_arm``
   * - ``INJECT``
     - 14:12
     - ``store_op``
     - RW
     - 0
     - Op of the line for ``store_arm``
   * - ``STATUS``
     - 0
     - ``invalidate_busy``
     - RO
     - 1
     - An invalidate command is pending or draining, or a sweep runs. It
       reads 1 during every sweep, those after ``rst_n`` and after a fenced
       redirect included, so it is 1 for 64 cycles after a core reset.
   * - ``STATUS``
     - 1
     - ``bist_busy``
     - RO
     - 0
     - A BIST is draining or running.
   * - ``STATUS``
     - 2
     - ``bist_done``
     - RO
     - 0
     - The last BIST has ended. Clears at the next accepted ``bist_start``.
   * - ``STATUS``
     - 3
     - ``bist_fail``
     - RO
     - 0
     - Some bit of ``BIST_FAIL`` is set.
   * - ``BIST_FAIL``
     - 11:0
     - ``fail``
     - RO
     - 0
     - Bits 0 to 3 are tag ways 0 to 3. Bit 4+2w+h is the data macro of way
       w and half h (half 0 holds ops 0 to 3). A bit is set by a mismatch in
       any read of the March run and holds until the next accepted
       ``bist_start``.
   * - Each counter
     - 15:0
     - ``count``
     - RO
     - 0
     - Saturates at 0xFFFF. Reading does not clear it.

A write to ``CONTROL.cache_enable`` reaches the core domain within 3 ``clk``
cycles of the end of its data phase.

9.3 Counters
------------

Each counter counts the events defined below in the core domain. A read
returns its value in the core cycle in which the snapshot is taken. A counter
has counted an event by the third ``clk`` cycle after the cycle named in the
table, and by the second for ``REFETCHES`` and ``FLAGGED_OPS``.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Counter
     - Counts
     - Cycle of the event
   * - ``FETCH_ERRORS``
     - Each window with at least one failing chunk, once, when it is looked
       up. A failing chunk that marks nothing (ahead of the entry offset)
       counts too. A window whose tag read is in the cycle of the redirect or
       refetch decision that drops it still counts. A window dropped before
       its tag read does not. At most one a cycle.
     - Tag read, cycle 1 of the window
   * - ``STORE_ERRORS``
     - Each op with bad parity that the aligner passes from a line register
       towards the queue, up to four a cycle. An op dropped afterwards, for
       example behind an older marked op, still counts, and so does one
       passed in the cycle of the redirect or refetch decision that flushes
       it. An op still in a line register when the flush takes effect, in
       the next cycle, is discarded and does not count.
     - The aligner's group, cycle 5 of a hit
   * - ``QUEUE_ERRORS``
     - Each op read from the queue with bad parity and no mark from the
       fetch window or the op store, when it is the next op to be delivered
       and is either refetched or delivered with ``op_flag``. It counts also
       when a redirect in that cycle cancels the refetch. An op flushed
       before it reaches the head does not count. At most one a cycle.
     - Refetch decision, or delivery
   * - ``TAG_ERRORS``
     - Each tag word that fails parity in a lookup that reaches its compare
       without a flush, one count for each failing way. It counts whether
       the cache is enabled or not, and again at each lookup until the word
       is rewritten.
     - Tag compare, cycle 2 of the window
   * - ``REFETCHES``
     - Each cycle with ``refetch_valid`` high, also one met by a redirect in
       the same cycle. A refetch cancelled by a redirect in the cycle in
       which it is decided raises no pulse and does not count.
     - ``refetch_valid`` at the pin
   * - ``FLAGGED_OPS``
     - Each op delivered with ``op_flag`` set, at most one a cycle
     - ``op_flag`` at the pin

9.4 Parity injection
--------------------

Each arm bit of ``INJECT`` arms one injection at its source. Writing 1 to a
clear arm bit sets it, and writing 0 clears it. The bit clears itself a few
``hclk`` cycles after the core domain has applied the injection, so one arm
gives at most one injection. Writing 1 to a bit that is already set changes
nothing. A write of 1 in the cycle in which the bit clears itself therefore
leaves it clear and arms nothing. The injections are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Arm
     - Injection
   * - ``fetch_arm``
     - Flips stored parity bit ``fetch_chunk`` of the next window accepted
       after the arm reaches the core domain. The window is then a miss,
       the instructions that overlap that chunk are marked, and it counts in
       ``FETCH_ERRORS``. A window that is accepted and then dropped by a
       flush still takes the injection.
   * - ``store_arm``
     - Flips bit 63 of op ``store_op`` of the next line written into the op
       store. The next hit on that line marks the op, and it counts in
       ``STORE_ERRORS``. If ``store_op`` is not below the line's op count,
       the flipped word is never read. While the cache is disabled no line is
       written, and the arm stays set.
   * - ``queue_arm``
     - Flips bit 63 of the oldest op of the next group written into the
       queue. When that op becomes the next op, it is refetched, or
       delivered with ``op_flag`` in the retry state, and counts in
       ``QUEUE_ERRORS``, unless a flush drops it first.

``fetch_chunk`` and ``store_op`` are held while their arm bit is set. A write
that leaves a set arm bit at 1 keeps the select's old value, and every other
write, one that clears the arm bit included, writes the select. The core
domain samples the select when the arm reaches it.

An arm bit reaches the core domain 5 or 6 ``clk`` cycles after the end of the
``INJECT`` write's data phase, counting the cycle in which the data phase
ends as cycle 0. The arm crosses two ``clk`` flops one ``hclk`` edge after
that end, and the request is registered once more. The injection goes to the
first window, line or group that follows, so a window accepted in cycle 6 or
later can take a ``fetch_arm`` injection, and one accepted in cycle 4 or
earlier never does.

A write of 0 to an arm bit in the few cycles in which the core domain applies
the injection may come too late, and the injection is then applied once. An
arm bit set during a core reset is applied after the reset. The core domain
reports an applied injection through a two-flop ``hclk`` synchronizer, and a
core reset clears the report. When ``rst_n`` falls within 3 ``clk`` cycles
after the cycle in which an injection is applied (the window accepted, or the
line or group written), the fabric may miss the report, and the injection may
then be applied again after the reset. When ``rst_n`` falls later, the
injection is not applied again.

10 Invalidation and BIST
========================

10.1 Drain
----------

The invalidate command and the BIST both start by draining the block. The
core domain takes the command before the write completes, so ``fetch_ready``
is already low when the write ends. Every window accepted before then is
completed. It is looked up or decoded and filled, and its ops enter the queue
in order. The queue goes on delivering to rename as credits allow, during the
drain and during the operation that follows. The drain ends when the fetch
buffer, the lookup pipeline, the line registers, the decoder and the fill
buffer are empty, and no sweep runs.

A decoder that waits only for the next window's first halfword, because the
last instruction of its window straddles, counts as drained. Its window stays
in the fetch buffer, its line fill is discarded, and the ops it has already
issued are delivered. After the operation, ``fetch_ready`` rises and the next
window of the same stream is accepted. The decoder then completes the
straddling instruction and goes on. That window is not cached this time.

Neither operation starts a new stream. After it, the fetch unit presents the
next sequential window.

10.2 Sweep and March run
------------------------

The invalidate command runs a sweep after the drain, which writes an all-zero
tag word into every way of one set a cycle, for 64 cycles, and clears the
pseudo-LRU trees. The BIST runs March C- after the drain, with solid
backgrounds. Its elements are {up (w0); up (r0, w1); up (r1, w0); down (r0,
w1); down (r1, w0); up (r0)}. That is 10 operations on each of 64 words, so
one pass takes 640 cycles at one operation a cycle. The run makes four passes
back to back, one for each way from 0 to 3, 2,560 cycles in all. In the pass
of way w the four tag macros and the two data macros of way w are enabled in
every cycle, and the other six data macros are not enabled. Each tag macro is
therefore tested four times.

A read is compared with its expected background in the next cycle. A tag
macro is compared on its own 64 read bits. The data macros are compared once
per half, on the 256 bits of that half after the way select, which selects
the way under test. A mismatch in half h during the pass of way w therefore
sets the ``BIST_FAIL`` bit of the data macro of way w and half h (section
9.2), and a mismatch on a tag macro sets that macro's bit in any pass.

The run leaves every word of every macro at zero, so every tag is invalid.
Lookups and fills are held off for all of it, so no data macro is enabled
for a read or a fill while the BIST runs.

The operations cycle by cycle are shown below. Cycle c is the first cycle
with ``fetch_ready`` low for the command, and cycle d is the first cycle, c or
later, in which the block is drained. ``STATUS`` is read through the snapshot,
so a read shows these changes a few cycles late.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cycle
     - Effect
   * - c
     - ``fetch_ready`` = 0. ``invalidate_busy`` is 1 from this cycle, and
       ``bist_busy`` from the cycle before.
   * - c to d
     - Drain. Ops go on leaving the queue.
   * - d+1 to d+64
     - Sweep, for the invalidate command
   * - d+65 or d+66
     - ``invalidate_busy`` = 0 from d+65. ``fetch_ready`` rises in d+65 when
       a straddling window waits in the fetch buffer, a redirect without a
       fence is taken in d+63 or ``refetch_valid`` is high in d+64, else in
       d+66.
   * - d+2 to d+2561
     - March C-, for the BIST. The pass of way w runs from d+2+640w to
       d+641+640w.
   * - d+2563
     - ``bist_busy`` = 0, ``bist_done`` = 1, and ``BIST_FAIL`` holds the
       result.
   * - d+2564 or d+2565
     - ``fetch_ready`` rises after a BIST, in d+2564 when a straddling
       window waits in the fetch buffer, a redirect without a fence is taken
       in d+2562 or ``refetch_valid`` is high in d+2563, else in d+2565.

10.3 Commands that meet
-----------------------

A ``COMMAND`` write with both bits set starts only the BIST. A ``bist_start``
while a BIST is busy is ignored. An ``invalidate_all`` while an invalidate is
pending or draining merges with it. An ``invalidate_all`` while a sweep runs,
or while a BIST is busy, runs its own sweep after that operation ends. A
``bist_start`` while an invalidate is pending or draining runs first, and the
sweep follows the BIST. A ``bist_start`` while a sweep runs waits for the
sweep to end. In every case every tag word is invalid when ``fetch_ready``
rises, and the busy bits fall when no operation is left.

11 Resets
=========

11.1 Core domain
----------------

``rst_n`` resets the core domain alone when ``hresetn`` stays high. A pulse
of any length, even shorter than a ``clk`` cycle, resets it. ``fetch_ready``,
``op_valid`` and ``refetch_valid`` fall as soon as ``rst_n`` falls, without
waiting for a clock edge, so no transfer is offered in the cycle in which the
reset starts. From the first rising edge of ``clk`` after ``rst_n`` falls, the
other core-domain ports are as listed below, until the core domain leaves
reset at the second rising edge of ``clk`` after ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port or state
     - During the core reset
   * - ``fetch_ready``
     - 0, and it stays 0 through the 64-cycle sweep after the reset. It
       rises at the 66th or 67th rising edge of ``clk`` after ``rst_n``
       rises (section 2.2).
   * - ``op_valid``, ``op_flag``, ``refetch_valid``
     - 0
   * - ``op_data``, ``refetch_pc``
     - No meaning. They are not reset.
   * - ``fetch_valid``, ``redirect_valid``, ``op_credit``
     - Ignored
   * - Credit counter
     - ``RENAME_CREDITS``, since rename shares ``rst_n``
   * - Translation mode, retry state, head PC
     - Untranslated, cleared, loaded by the first window accepted
   * - Counters, ``BIST_FAIL``, ``bist_done``
     - Cleared to 0. A BIST or a sweep in progress is abandoned, and a
       pending invalidate command is dropped.
   * - ``invalidate_busy``
     - 1, and it stays 1 through the sweep after the reset
   * - AHB-Lite access to a core register
     - ERROR response
   * - AHB-Lite access to a fabric register
     - Served as usual. ``CONTROL`` and ``INJECT`` keep their values, and
       an armed injection is applied after the reset.

The fabric domain learns of a core reset through a flag that every core reset
sets and that stays set until the fabric has seen it, so a short pulse is not
missed. It answers core-register accesses with ERROR until the flag has been
released. The flag is set at the first rising edge of ``clk`` in the reset and
crosses two ``hclk`` flops. The fabric returns a release one ``hclk`` edge
later, or two when a core-register access is waiting, because the release
waits for the access's request to drop. The release crosses two ``clk`` flops
once the core domain has left reset, and the cleared flag crosses two
``hclk`` flops back. The path is shortest when ``rst_n`` is low for one
``clk`` cycle, for the flag to be set, and one ``hclk`` cycle, for the first
``hclk`` flop to take it before ``rst_n`` rises (3.68 ns), with one more
``hclk`` cycle (6.18 ns) when an access is waiting.

The resulting edges, for ``clk`` at 850 MHz and ``hclk`` at 400 MHz, are
listed below. Edge n is the n-th rising edge of ``hclk`` after ``rst_n``
rises. An access whose address phase is at edges 1 to 3 always gets ERROR,
one at a later edge up to the last edge listed gets ERROR or is served, and
one after it is served. A core-register access counts as waiting when it is
in its wait states at any time from the fall of ``rst_n`` to edge 3.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Access waiting
     - ``rst_n`` low for
     - Last ERROR edge
     - Served from edge
   * - No
     - At least 3.68 ns
     - 5
     - 6
   * - No
     - 1 ``clk`` cycle to 3.68 ns
     - 6
     - 7
   * - No
     - Less than 1 ``clk`` cycle
     - 7
     - 8
   * - Yes
     - At least 6.18 ns
     - 5
     - 6
   * - Yes
     - 3.68 to 6.18 ns
     - 6
     - 7
   * - Yes
     - 1 ``clk`` cycle to 3.68 ns
     - 7
     - 8
   * - Yes
     - Less than 1 ``clk`` cycle
     - 8
     - 9

A redirect sampled while the core domain is in reset, up to and including the
second rising edge of ``clk`` after ``rst_n`` rises, is lost. One sampled from
the third edge on, during the sweep after the reset, is taken and sets the
translation mode of the first stream.

11.2 Fabric domain
------------------

``hresetn`` resets the fabric domain alone when ``rst_n`` stays high. The
effects are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port or state
     - During the fabric reset
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - 1, OKAY and 0. No transfer is accepted.
   * - ``CONTROL``, ``INJECT``
     - Reset values. The core domain follows ``cache_enable`` = 1 within 3
       ``clk`` cycles. Whether an injection that was armed and not yet
       applied is still applied once is free.
   * - Core domain
     - Keeps running. Windows, ops, credits, refetches, counters, a BIST and
       a sweep go on unchanged.
   * - A ``COMMAND`` write in progress
     - Whether it is carried out is free.
   * - A core-register read in progress
     - Abandoned. The next core-register read returns its own register,
       never the snapshot taken for the abandoned one.

An access in the first ``hclk`` cycle after ``hresetn`` rises is served. A
fabric register answers with no wait state, and a core register with 6 wait
states (section 8.2).

12 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is listed
below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - ``redirect_valid`` in cycle f, the cycle of ``refetch_valid``
     - The redirect wins. The fetch unit follows it, and the block treats
       the refetch as cancelled and clears the retry state. In f+1
       ``op_valid`` and ``refetch_valid`` are 0, and the window accepted in
       f+1 or later starts the redirect's stream. ``REFETCHES`` counts the
       pulse, and the marked op's line, if it came from the cache, is
       invalidated in cycle f.
   * - ``redirect_valid`` in cycle f-1, the cycle in which the refetch is
       decided
     - No refetch is raised, ``REFETCHES`` does not count, and the marked
       op's line is not invalidated. ``QUEUE_ERRORS`` still counts a queue
       parity error that marked the op. A later hit on the line left in
       place is marked and refetched again.
   * - Redirect while a marked op waits behind older ops
     - The marked op is dropped with every other op. Nothing is raised or
       counted for it, and its line is not invalidated.
   * - Redirect in the cycle after a refetch
     - An ordinary redirect. A window accepted in that cycle is dropped, and
       the redirect's stream starts with the window accepted in the next
       cycle.
   * - Redirect while the first op after a refetch is pending
     - The retry state is cleared. A later marked op is refetched.
   * - Fenced redirect during a sweep
     - The sweep starts again from its first set in r+2 and ends in r+65, or
       in r+66 when the redirect comes in the last cycle of the running sweep
       (section 3.1). ``fetch_ready`` stays low until then and rises as in
       section 2.2. The redirect's mode applies to the new stream.
   * - Fenced redirect while an invalidate command drains
     - The fence's sweep starts in r+2. The command's own sweep follows it
       once the block is drained again, unless the block was already drained
       in r+1, when the two are one sweep.
   * - Fenced redirect while a BIST drains or runs
     - The fence's sweep starts in r+2. A draining BIST waits for it to end.
       During the March run the BIST holds the macros, so the sweep's writes
       are overridden until the run ends. Every line is invalid when
       ``fetch_ready`` rises.
   * - Invalidate command and fenced redirect during one BIST
     - An ``invalidate_all`` taken before the fenced redirect is merged into
       the fence's sweep, so no sweep follows the BIST, and ``fetch_ready``
       rises as for the BIST and the fence alone. One taken after the fenced
       redirect runs its own sweep after the BIST (section 10.3). Every line
       is invalid when ``fetch_ready`` rises.
   * - Redirect without a fence during a drain, a BIST run or a sweep
     - The flush empties the pipeline and drops a window held for a
       straddling instruction. The operation goes on, and the new stream is
       accepted after it ends.
   * - Fill against a lookup's data read
     - The fill goes first, and the read waits for the next cycle without a
       fill. At most two data macros are enabled in any cycle.
   * - Tag read and tag write on one set
     - A tag read waits while a fill to its set is staged. A staged fill
       waits while a lookup of its set is in the compare stage or waits for
       its data read.
   * - Tag writes on one tag macro in one cycle
     - The sweep goes first, then a refetch invalidation, then a fill, then
       a tag-parity invalidation. A tag-parity invalidation that loses is
       dropped, and the word goes on missing and counting in
       ``TAG_ERRORS`` at each lookup until it is rewritten.
   * - Refetch during a sweep or a BIST run
     - The refetch is raised as usual. Its line invalidation is overridden,
       and the operation leaves every line invalid.
   * - Refetch with the credit counter at zero
     - The refetch is raised. It does not wait for credits.
   * - BIST or invalidate against traffic
     - Windows accepted before ``fetch_ready`` fell are completed, and their
       ops are delivered in order, none lost or repeated (section 10.1).
   * - Straddling instruction pending when BIST or invalidate starts
     - The decoder counts as drained. Its window stays, its fill is
       discarded, and decoding resumes after the operation (section 10.1).
   * - Two commands, or a command during another operation
     - As listed in section 10.3
   * - Credits at zero
     - No op is sent. A credit returned in cycle c carries an op in cycle
       c+2 at the earliest.
   * - Credits at the maximum
     - The counter holds ``RENAME_CREDITS``. A return above it is a
       protocol error of rename (section 4.4).
   * - Credits returned in the cycle in which ops leave
     - Both are counted in the same update.
   * - Ops in the head registers in the cycle after a redirect
     - Not sent. Their credits are given back to the counter in that cycle.
   * - AHB-Lite access during the core reset
     - ERROR for a core register, served for a fabric register (section
       11.1).
   * - AHB-Lite access during the fabric reset
     - Not accepted (section 11.2).
   * - Core reset during the wait states of an access
     - ERROR response, or OKAY when the core domain had already served the
       access before its reset (section 8.2)
   * - Fabric reset during the wait states of an access
     - The access is abandoned (section 11.2).
   * - Write then read of one fabric register, back to back
     - The read returns the value written.
   * - ``INJECT`` write of 1 in the cycle in which that arm bit clears
     - The clear wins. The bit reads 0 afterwards and nothing more is armed.
   * - ``INJECT`` write of 0 while its injection is being applied
     - The injection may be applied once. The bit reads 0 afterwards.
   * - ``INJECT`` select written while its arm bit is set
     - Kept at its old value by a write that leaves the arm bit at 1
       (section 9.4).
   * - ``cache_enable`` changed during traffic
     - A lookup within 3 cycles of the change may use either value. A line
       is filled only if the cache is enabled both when its window
       completes and in its fill cycle. Lines filled before a disable stay
       valid, so only the invalidate command, the BIST or a fenced redirect
       removes them.
   * - Failing fetch chunk in a window that would hit
     - The window is treated as a miss and is decoded, marked and not
       filled.
   * - Two marked ops in one group
     - The older one decides. Ops older than it are delivered and it is
       refetched.
   * - Marked op in a group that bypasses the queue
     - The ops older than it are loaded into the head registers, it waits
       one cycle and is then refetched, and the ops younger than it are
       dropped.
