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
     - PC of the marked op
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
     - Slot s holds an op that failed parity twice
   * - ``op_data``
     - out
     - 256
     - ``clk``
     - south
     - 530 out
     - Slot s in bits 64s+63 to 64s (section 5)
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
document count ``clk`` cycles unless they are marked as ``hclk`` cycles. Every
output is driven from a flop. ``op_valid`` and ``refetch_valid`` are also
gated by the registered redirect of the previous cycle. A field qualified by
a valid bit (``op_data``, ``op_flag``, ``refetch_pc``) has no meaning while
that bit is 0. The inputs qualified by ``redirect_valid`` are ignored while it
is 0.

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
is set by ``redirect_translated`` of each redirect.

2.2 fetch_ready
---------------

``fetch_ready`` is low in each case below, and high otherwise when the fetch
buffer has a free entry.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Cycles with ``fetch_ready`` low
   * - Core domain in reset
     - From the first ``clk`` edge after ``rst_n`` falls until the sweep
       after reset has ended
   * - Sweep
     - The 64 cycles of each sweep, after ``rst_n``, after a fenced redirect
       (from cycle r+2) and after the invalidate command
   * - BIST or invalidate command
     - From the cycle after the core domain takes the command until the
       March run or the sweep has ended
   * - Refetch
     - The cycle in which ``refetch_valid`` is high
   * - Fetch buffer full
     - Every cycle in which no entry will be free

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
     - 1
     - The first window's first four ops are at the op pins

A hit takes at most 6 cycles from acceptance to its first ops at the pins,
when the queue is empty and credits allow. A miss takes longer by the
decoder's depth.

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
* With ``redirect_fence`` high, a sweep invalidates every line before the new
  stream is looked up. ``fetch_ready`` is low from cycle r+2 until the sweep
  has ended. A window accepted in cycle r+1 waits in the fetch buffer until
  then.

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
   * - r+2
     -
     - After a fenced redirect, ``fetch_ready`` = 0 for the 64 cycles of
       the sweep.
   * - r+7
     -
     - Earliest first ops of the new stream, on a hit of a window accepted
       in r+1 after a redirect without a fence

3.2 Refetch
-----------

The block raises ``refetch_valid`` for exactly one cycle, with ``refetch_pc``
equal to the PC of the marked op (section 7), and ``fetch_ready`` is 0 in
that cycle. Every window accepted before that cycle is dropped, and the window
accepted in the next cycle or later is the first of a stream that starts at
``refetch_pc``. The translation mode is kept. A refetch is never raised in
the cycle after a redirect. The refetch cycle by cycle is shown below, for a
marked op that would have been in slot k in cycle f.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Outputs and effect
   * - f
     - ``refetch_valid`` = 1 and ``refetch_pc`` = the marked op's PC.
       ``fetch_ready`` = 0. ``op_valid`` holds only the ops older than the
       marked op, in slots 0 to k-1 (none when k = 0).
   * - f+1
     - ``op_valid`` = 0. The fetch unit may present the first window of the
       stream at ``refetch_pc``, and ``fetch_ready`` may be 1.
   * - f+7
     - Earliest first op of the refetched stream. The marked op's line was
       invalidated, so it normally comes from the decoder, later.

When ``redirect_valid`` is high in cycle f, the redirect wins. The fetch unit
follows the redirect, the refetch is cancelled, and cycle f+1 is cycle r+1 of
section 3.1. Section 12 lists the outcome of every such case.

4 Decoded ops and credits
=========================

4.1 Slots
---------

Up to four ops leave in a cycle. ``op_valid`` is contiguous from slot 0, and
slot 0 holds the oldest op. Ops leave in program order across cycles. An op
on the pins with its ``op_valid`` bit high is transferred, since the
interface has no ready signal. ``op_flag[s]`` is 1 only for an op delivered
after a repeated error (section 7).

4.2 Credits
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
     - Four ops are transferred, and the counter falls to 0.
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

4.3 Credits at zero and at the maximum
--------------------------------------

With the counter at zero no op is sent. Ops wait in the queue, and when it is
full the pipeline and the fetch buffer stall and ``fetch_ready`` falls. The
counter reaches ``RENAME_CREDITS`` when every op sent has been credited, and
rename then returns nothing. A return that would raise the counter above
``RENAME_CREDITS``, or a value of 5 to 7 on ``op_credit``, is a protocol error
of rename. The block's behaviour after it is undefined, and the testbench
flags it. Credits returned in the cycle in which ops are sent are counted in
the same update as the ops.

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
       the ISA fixes where it fixes one (FSQRT rs2 = 0, FCVT rs2 in its
       defined values 0 to 3, FMV and FCLASS rs2 = 0, LR rs2 = 0).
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
     - FENCE fm, rs1 and rd, the rs1 and rd of ECALL and EBREAK, and the FP
       rounding mode
   * - 16-bit (x[1:0] not 11)
     - Legal unless reserved, as listed below. HINTs are legal and expand
       normally.

The reserved 16-bit encodings are listed below. Each sets ``illegal`` and
counts as 2 bytes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Instruction
     - Reserved case
   * - Any
     - All-zero halfword
   * - C.ADDI4SPN
     - nzuimm = 0
   * - C.LWSP, C.LDSP
     - rd = 0
   * - C.JR
     - rs1 = 0
   * - C.ADDIW
     - rd = 0
   * - C.LUI
     - nzimm = 0 (rd = 2 is C.ADDI16SP)
   * - C.ADDI16SP
     - nzimm = 0
   * - C.SUBW, C.ADDW group
     - Reserved minor opcodes
   * - Any
     - Encodings defined only for RV32 or RV128

7 Marks, refetch and op_flag
============================

An op is marked when a fetch chunk that its instruction's bytes overlap fails
parity, when it was read from a line with bad op parity, or when it was read
from a queue entry with bad parity. These marks follow the possibly-incorrect
bit of "Techniques to Reduce the Soft Error Rate of a High-Performance
Microprocessor" (section 4.2). Ops older than the first marked op are
delivered. When the marked op is the next op to be delivered, it and every
younger op are dropped, the line it came from (if it came from the cache) is
invalidated, the block flushes, and ``refetch_valid`` rises for one cycle
with the op's PC (section 3.2).

The head PC loads ``fetch_pc`` of the first window accepted after a reset,
redirect or refetch, and advances by 2 or 4 for each op delivered. It gives
``refetch_pc``.

After a refetch the block is in the retry state. If the first op delivered
after it, the op at ``refetch_pc``, is marked again, it is delivered with
``op_flag`` set instead of being refetched a second time. That first op ends
the retry state either way. ``op_flag`` is 0 on every other op. A redirect
clears the retry state. The ``op_flag`` policy keeps a hard fault from
holding the core in a refetch loop. The core decides at commit what a flagged
op means.

8 Register port
===============

8.1 Transfers
-------------

The register port is an AHB-Lite subordinate on ``hclk``. A transfer starts
when ``hsel``, ``hready`` and ``htrans[1]`` (NONSEQ or SEQ) are high in its
address phase. IDLE and BUSY transfers get a zero-wait OKAY response.
``hsize`` is ignored and every access is taken as a 32-bit word at
``haddr[11:2]``. A byte or halfword write therefore writes the whole word
with ``hwdata``.

Fabric-domain registers are served with no wait state, also in the first
cycle after ``hresetn`` rises. A core-domain register is read through a
request and acknowledge snapshot of the addressed register, and a write to
``COMMAND`` completes when the core domain has taken the command. Both insert
wait states with ``hreadyout`` low, typically 3 or 4 and never more than 10.
Any access to a core-domain register while the core domain is in reset gets
an ERROR response. Offsets not in the register map read 0, ignore writes and
answer OKAY with no wait state.

8.2 Timing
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

A read of a core-domain register with three wait states is shown below.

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
   * - 2
     - IDLE
     - 0
     - OKAY
     -
   * - 3
     - IDLE
     - 0
     - OKAY
     -
   * - 4
     - IDLE
     - 0
     - OKAY
     -
   * - 5
     - IDLE
     - 1
     - OKAY
     - Snapshot of ``FETCH_ERRORS``

An access to a core-domain register while the core domain is in reset is
shown below. The ERROR response takes two cycles, as AHB-Lite defines, and
the manager may cancel the following transfer during them.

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
     - 0

When the core domain enters reset during the wait states of an access, that
access ends with the same two-cycle ERROR response.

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
     - Write 1 to drain the block and sweep every line invalid.
   * - ``COMMAND``
     - 1
     - ``bist_start``
     - W1
     - 0
     - Write 1 to drain the block and run the BIST.
   * - ``INJECT``
     - 0
     - ``fetch_arm``
     - RW
     - 0
     - Flip stored parity bit ``fetch_chunk`` of the next window written
       into the fetch buffer. Clears when applied.
   * - ``INJECT``
     - 1
     - ``store_arm``
     - RW
     - 0
     - Flip bit 63 of op ``store_op`` of the next line filled. Clears when
       applied.
   * - ``INJECT``
     - 2
     - ``queue_arm``
     - RW
     - 0
     - Flip bit 63 of the next op written into a queue entry (a bypassed op
       is not written). Clears when applied.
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
     - 0
     - An invalidation is pending, draining or sweeping, including the sweep
       after ``rst_n`` and after a fenced redirect.
   * - ``STATUS``
     - 1
     - ``bist_busy``
     - RO
     - 0
     - A BIST is pending, draining or running.
   * - ``STATUS``
     - 2
     - ``bist_done``
     - RO
     - 0
     - The last BIST has ended. Clears at the next ``bist_start``.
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
       w and half h (half 0 holds ops 0 to 3).
   * - Each counter
     - 15:0
     - ``count``
     - RO
     - 0
     - Saturates at 0xFFFF. Reading does not clear it.

The counters count in the core domain, up to four events a cycle, and a read
returns their value in the core cycle in which the snapshot is taken.
``FETCH_ERRORS`` counts each window with a failing chunk once.
``TAG_ERRORS`` counts every failing tag word of a lookup. ``REFETCHES`` counts
every cycle with ``refetch_valid`` high on the pin, including one cancelled by
a redirect in the same cycle.

An arm bit reads 1 until a few ``hclk`` cycles after its injection has been
applied. A write to ``CONTROL.cache_enable`` reaches the core domain within
3 ``clk`` cycles of the end of its data phase.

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
buffer are empty.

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
tag word into every way of one set a cycle, for 64 cycles. The BIST runs
March C- after the drain on all 12 macros in parallel, with solid
backgrounds. Its elements are {up or down (w0); up (r0, w1); up (r1, w0);
down (r0, w1); down (r1, w0); up or down (r0)}. That is 10 operations on each
of 64 words, about 640 cycles. It leaves every word of every macro at zero,
so every tag is invalid. The BIST enables all 12 macros in every cycle of its
run.

The operations cycle by cycle are shown below, with cycle c the core cycle in
which the command is taken.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Effect
   * - c+1
     - ``fetch_ready`` = 0. ``STATUS`` shows the operation busy.
   * - c+1 to d
     - Drain. Ops go on leaving the queue.
   * - d+1 to d+64
     - Sweep, for the invalidate command
   * - d+1 to about d+640
     - March C-, for the BIST
   * - After the end
     - ``fetch_ready`` may rise, and the busy bit falls. After a BIST,
       ``bist_done`` = 1 and ``BIST_FAIL`` holds the result.

11 Resets
=========

11.1 Core domain
----------------

``rst_n`` resets the core domain alone when ``hresetn`` stays high. From the
first rising edge of ``clk`` after ``rst_n`` falls, the core-domain ports are
as listed below, until the core domain leaves reset 2 or 3 cycles after
``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port or state
     - During the core reset
   * - ``fetch_ready``
     - 0, and stays 0 through the 64-cycle sweep after the reset
   * - ``op_valid``, ``op_flag``, ``refetch_valid``
     - 0
   * - ``op_data``, ``refetch_pc``
     - No meaning
   * - ``fetch_valid``, ``redirect_valid``, ``op_credit``
     - Ignored
   * - Credit counter
     - ``RENAME_CREDITS``, since rename shares ``rst_n``
   * - Translation mode, retry state, head PC
     - Untranslated, cleared, loaded by the first window accepted
   * - Counters, ``STATUS``, ``BIST_FAIL``
     - Cleared to 0. A BIST or sweep in progress is abandoned.
   * - AHB-Lite access to a core register
     - ERROR response
   * - AHB-Lite access to a fabric register
     - Served as usual. ``CONTROL`` and ``INJECT`` keep their values, and
       an armed injection is applied after the reset.

An access to a core-domain register whose address phase is in the first
``hclk`` cycle after ``rst_n`` rises gets ERROR. One whose address phase is
in the fifth ``hclk`` cycle after it or later is served. Between the two,
either response can occur. A redirect while the core domain is in reset is
lost, and one during the sweep after the reset is taken.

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

An access in the first ``hclk`` cycle after ``hresetn`` rises is served. A
fabric register answers with no wait state, and a core register with its
usual wait states.

12 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is listed
below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - ``redirect_valid`` and ``refetch_valid`` in one cycle f
     - The redirect wins. The fetch unit follows it, and the block treats
       the refetch as cancelled and clears the retry state. The ops on the
       pins in f are delivered. In f+1 ``op_valid`` and ``refetch_valid``
       are 0, and the window accepted in f+1 or later starts the redirect's
       stream. ``REFETCHES`` counts the pulse. Whether the marked op's line
       is invalidated is free.
   * - Redirect in cycle r with a marked op at the head, whose refetch would
       come in r+1 or later
     - The marked op is dropped with every other op. No refetch is raised
       and ``REFETCHES`` does not count. Whether its line is invalidated is
       free. A later hit on a line left in place is marked and refetched
       again.
   * - Redirect in the cycle after a refetch
     - An ordinary redirect. A window accepted in that cycle is dropped, and
       the redirect's stream starts with the window accepted in the next
       cycle.
   * - Redirect while the first op after a refetch is pending
     - The retry state is cleared. A later marked op is refetched.
   * - Fenced redirect during a sweep
     - The sweep in progress is not restarted. No fill can land while it
       runs, so every line is invalid when it ends, and ``fetch_ready``
       stays low until then. The redirect's mode applies to the new stream.
   * - Redirect during a drain, BIST run or sweep
     - The flush empties the pipeline and drops a window held for a
       straddling instruction. The operation goes on, and the new stream is
       accepted after it ends. After a fenced redirect every line is invalid
       when the operation ends. Whether a further sweep runs is free.
   * - Fill against a lookup's data read
     - The read goes first. The fill waits for a cycle without a data-macro
       read, and at most two data macros are enabled in any cycle.
   * - Tag read and tag write on one set
     - A fill of a set waits while a lookup of that set is between its tag
       read and its data read, both cycles included. A lookup that reads the
       tags later sees the new word.
   * - Tag-parity invalidation and a fill on one tag macro
     - The invalidation is written first and the fill one cycle later.
   * - Refetch during a sweep or BIST run
     - The refetch is raised as usual. Its line invalidation is skipped,
       since the operation leaves every line invalid.
   * - BIST or invalidate against traffic
     - Windows accepted before ``fetch_ready`` fell are completed, and their
       ops are delivered in order, none lost or repeated (section 10.1).
   * - Straddling instruction pending when BIST or invalidate starts
     - The decoder counts as drained. Its window stays, its fill is
       discarded, and decoding resumes after the operation (section 10.1).
   * - ``invalidate_all`` and ``bist_start`` in one write, or a command
       while another operation runs
     - Both operations are carried out, one after the other, in an order
       that is free. A bit written while the same operation is pending or
       running merges with it. Every tag word is invalid when
       ``fetch_ready`` rises, and the busy bits fall when no operation is
       left.
   * - Credits at zero
     - No op is sent. A credit returned in cycle c carries an op in cycle
       c+2 at the earliest.
   * - Credits at the maximum
     - The counter holds ``RENAME_CREDITS``. A return above it is a
       protocol error of rename (section 4.3).
   * - Credits returned in the cycle in which ops leave
     - Both are counted in the same update.
   * - AHB-Lite access during the core reset
     - ERROR for a core register, served for a fabric register (section
       11.1).
   * - AHB-Lite access during the fabric reset
     - Not accepted (section 11.2).
   * - Core reset during the wait states of an access
     - ERROR response
   * - Write then read of one fabric register, back to back
     - The read returns the value written.
   * - ``INJECT`` write in the cycle in which an arm bit clears
     - The write wins, so a bit written as 1 stays armed for one more
       injection.
   * - ``INJECT`` selects changed while armed
     - Whether the injection uses the old or the new select is free.
   * - ``cache_enable`` changed during traffic
     - A lookup that starts within 3 cycles of the change may use either
       value. Lines filled before a disable stay valid, so only the
       invalidate command or a fenced redirect removes them.
   * - Failing fetch chunk in a window that would hit
     - The window is treated as a miss and is decoded, marked and not
       filled.
   * - Two marked ops in one group
     - The older one decides. Ops older than it are delivered and it is
       refetched.
