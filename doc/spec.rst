==========================================
Flufftail-FMA Lane Block Specification
==========================================

1. Design
=========

Flufftail-FMA is the FP32 lane block of a desktop GPU shader core. It accepts pairs of decoded operations
from the warp scheduler and runs each pair on four lanes at once. Each lane has two fused multiply-add pipes
and four register banks. The block is built in ASAP7 for a core clock of 850 MHz (1.176 ns) at the slow
corner (SS, 0.63 V, 100 C). It is made of four identical hardened lane partitions (``fma_lane``, instances
``u_lane0`` to ``u_lane3`` from west to east) and a top level (``flufftail``).

The top level makes every decision of the pair once and broadcasts it. Bank conflicts, hazards and reuse
hits are the same in every lane, because all lanes run the same operations on their own data. A lane holds
only data and datapath: banks, operand registers, reuse entries, two FMA pipes, the load buffer slice and
the store register.

The block is stamped 1,216 times in the product, so idle power and area weigh as much as timing.

1.1 Main figures
----------------

The main figures of the block are listed below.

=================================== ===================================================
Figure                              Value
=================================== ===================================================
Core clock ``clk``                  1.176 ns (850 MHz) at SS
Register port clock ``clk_reg``     10 ns, asynchronous to ``clk``
Peak rate                           8 lane-FMAs per cycle (2 pipes x 4 lanes)
Sustained rate (section 9)          7.11 lane-FMAs per cycle with 2 to 4 reuse entries
Latency, acceptance to bank write   12 cycles without conflict (limit 14)
Dependent issue distance            6 cycles
Registers                           16 warps x 64 x 32 bits per lane, 4 banks
Uniform registers                   128 x 32 bits, shared by all lanes
Load buffer                         4 entries (4 load credits)
Store credits                       4
Macros                              16 x 128x64 banks, 2 x 32x46 queues, 1 x 64x64 uniform
=================================== ===================================================

2. Operations
=============

2.1 Operation format
--------------------

An operation has 46 bits. A pair on the scheduler link carries slot 0 in ``sched_op[45:0]`` and slot 1 in
``sched_op[91:46]``. The fields are given in the following table.

======= =========== ==========================================================================
Bits    Field       Use
======= =========== ==========================================================================
45:43   opcode      0 NOP, 1 FFMA, 2 FMUL, 3 FADD, 4 FMOV, 5 LDW, 6 STW, 7 illegal
42      neg_p       negate the product
41      neg_c       negate the addend
40:38   abs         absolute value of c (40), b (39) and a (38)
37      sat         clamp the result to [0.0, 1.0]
36:33   warp        warp, 0 to 15
32:27   dst         destination register
26:21   src_a       source register of operand a
20:15   src_b       source register of operand b, or the low 6 bits of a uniform index
14:9    src_c       source register of operand c
8:6     reuse       reuse marks of c (8), b (7) and a (6)
5       b_uniform   operand b is uniform register {ub_hi, src_b}
4       ub_hi       high bit of the uniform index
3:0     lane_mask   lanes that write the result (bit i for lane i)
======= =========== ==========================================================================

2.2 Operation effects
---------------------

Each operation works on register file of its warp in every lane. The effect of each opcode is given in the
following table. Operands that an opcode does not list are not read, and their reuse marks are ignored.

======== ===================================================== ======================================
Opcode   Result                                                 Operands read
======== ===================================================== ======================================
NOP      none                                                   none
FFMA     dst = (a x b) + c, fused, with neg, abs and sat        a, b, c
FMUL     dst = a x b, as FFMA with addend -0.0                  a, b
FADD     dst = a + c, as FFMA with multiplier 1.0               a, c
FMOV     dst = a, all 32 bits unchanged                         a
LDW      dst = the load return of this LDW                      none
STW      the four lanes' c values leave on the store link       c
illegal  none, and the sticky status bit ``illegal`` is set     none
======== ===================================================== ======================================

FMUL ignores ``abs`` bit 40 and ``neg_c``. FADD ignores ``abs`` bit 39. FMOV and STW ignore every modifier.
A result is written only in lanes whose ``lane_mask`` bit is set. A load is written in the lanes that the
return's own mask names, whatever the LDW's ``lane_mask``. STW sends all four lanes' values whatever its
mask. Reuse marks never change a result. The two operations of a pair may belong to different warps.

A pair is executed in program order, slot 0 before slot 1. The issue stage keeps this order by splitting a
pair whose slot 1 depends on slot 0 (section 4.2).

2.3 Arithmetic
--------------

The FMA follows IEEE 754 binary32 with round to nearest even and the flush rules below, in this order.

1. A subnormal operand is replaced by a zero of the same sign.
2. ``abs`` clears the sign bit of its operand, NaNs included.
3. The product sign is sign(a) xor sign(b) xor ``neg_p``. The addend sign is sign(c) xor ``neg_c``.
4. The result is the canonical NaN ``0x7FFFFFFF`` when any operand is a NaN, when the product is infinity
   times zero, or when an infinite product meets an infinite addend of the opposite sign.
5. Otherwise an infinite product gives that infinity, and else an infinite addend gives that infinity.
6. Otherwise the exact sum is rounded once to 24 significant bits with an unbounded exponent. A rounded
   magnitude of 2^128 or more gives an infinity. A rounded magnitude below 2^-126 gives a zero. Both take
   the sign of the exact sum.
7. An exact zero sum is -0.0 only when the product and the addend are both zeros and both negative. An exact
   cancellation of non-zero values gives +0.0.
8. With ``sat``, a NaN or a result below +0.0 (-0.0 and -infinity included) becomes +0.0, and a result above
   1.0 (+infinity included) becomes 1.0.

Rule 6 flushes after rounding, so a sum just below 2^-126 that rounds to 2^-126 is kept.

3. Register files
=================

3.1 Banks
---------

Each lane has four banks. A bank is a 128x64 two-port macro whose word holds two registers. Register r of
warp w lies in bank r[2:1], word {w, r[5:3]} and half r[0] (half 0 is bits 31:0). A bank read returns a whole
word, so two operands in one word cost one read. A write is masked by half.

A read of a word at the edge that writes the same word returns undefined data in both halves. The issue
stage never samples such a read (section 4.4). The project's bank model returns the inverted stored word in
that case, so that any reliance on it fails the testbench.

3.2 Uniform file
----------------

The uniform file holds 128 registers shared by all lanes, as 64 words of two halves in one 64x64 macro at the
top. Uniform register u lies in word u[6:1], half u[0]. It has one read port, shared by the issue stage and
the register port, and one write port, used only by the register port. The word read for a pair is
broadcast to all four lanes.

A uniform operand is never entered into a reuse entry, because uniform registers are not tagged by warp and
the register port can change them.

4. Issue
========

4.1 Pipeline
------------

The pipeline is given below by clock edge. Edge 0 is the edge that accepts the pair on the link, and the
edges assume a pair that meets no stall or conflict.

===== ============================================================ =======
Edge  Stage                                                        Level
===== ============================================================ =======
0     link register                                                top
1     queue write (two 32x46 macros with common pointers)          top
2     queue read address sampled                                   top
3     head register                                                top
4     issue register (collection cycle c, issue cycle T)           top
5     bank and uniform read addresses sampled (c+1)                lane
6     operand registers loaded (c+2)                               lane
7     FMA stage E1 (T+3)                                           lane
8-10  FMA stages E2 to E4                                          lane
11    FMA stage E5, the result register R (T+7)                    lane
12    bank write (T+8)                                             lane
===== ============================================================ =======

A decoded operation reaches its bank write 12 cycles after acceptance. The limit is 14, and the two spare
cycles are kept for a sixth FMA stage or a retiming register, if placed timing needs one.

4.2 Issue rules
---------------

Issue is in order by pairs. No operation of a later pair issues before both operations of an earlier
pair. A pair moves from the head register into the issue register when all of these hold:

- No source or destination of either operation is pending in the scoreboard.
- Slot 1 does not read or write the destination of slot 0.
- Slot 1 does not write a register that slot 0 reads.
- The destinations of the pair, LDW included, do not fall in two different words of one bank. Two halves of
  one word merge into one masked write.
- The pair holds at most one STW, and a store credit is free for it.
- No load is waiting for a bank that a destination of the pair falls in (section 5.2).

Slot 0 issues alone when its own operation meets the first, fifth and sixth rules and the pair does not, and
slot 1 follows, still in slot 1, once the rules allow it. A pair whose two slots are NOP or illegal takes one
issue cycle.

4.3 Scoreboard and bypass
-------------------------

The scoreboard holds one pending bit for each register of each warp (16 x 64 bits). A destination becomes
pending when its operation enters the issue register. The bit is cleared so that a consumer may issue:

- at T+6 for an arithmetic operation or FMOV whose ``lane_mask`` is ``1111``,
- at T+8 for one with any other mask, so that each lane reads its own bank value,
- at X, the load's write edge, for LDW, so that a consumer's first collection cycle may be X.

A consumer whose first collection cycle c0 is T+6 takes the producer's result register R, one at T+7 takes the
write-stage copy W, and one at T+8 or later reads the bank. R and W exist for each pipe. The issue stage sends
these selects, so a lane holds no comparator. A bypassed operand is always captured in the first collection
cycle.

4.4 Operand collection
----------------------

Each operand comes from one source, chosen when the pair enters the issue register in this order: a
constant (1.0 for FADD's b, -0.0 for FMUL's c), the uniform file (b with ``b_uniform``), a reuse hit, the
bypass (section 4.3), and else a bank read.

Bank and uniform reads are collected over k cycles. In each collection cycle c every bank reads at most one
of the words still wanted from it, the oldest operand first, and the uniform file reads one word. A read is
not made in a cycle whose sampling edge c+1 writes the same word, whether by a pipe, a load or the register
port. The pair holds the issue register until every read is done and enters the pipes in the last cycle T.
A bank conflict therefore costs one cycle for each extra word in one bank, and a blocked read costs one
more. Collection always ends, because no pipe write is issued while the pair holds the issue register, so
only the 8 pipe writes already in flight, at most two loads for each word and single register-port
accesses can block a read.

4.5 Reuse cache
---------------

Each of the six operand slots (a, b and c of slots 0 and 1) has ``REUSE_ENTRIES`` entries (1 to 4, chosen
4). The tags (warp, register, valid and the use order) are at the top and the values in every lane. An
operand hits when a valid entry of its own slot has its warp and register. An operand with a reuse mark that
missed is entered into its slot's cache when it is captured, into an invalid entry or else the least recently
used one. A hit or an entry makes the entry the most recently used.

An entry is invalidated when an operation that writes its register enters the issue register, LDW
included. An operand is never entered when either operation of its pair writes its register, so that the
new value can never be hidden by a stale entry. Tags change when the pair enters the issue register.

5. Loads and stores
===================

5.1 Store link
--------------

STW needs a store credit. The block's store counter starts at 4, the depth of the load-store unit's store
buffer, loses one when an STW issues and gains one for each ``st_credit`` pulse. The store data leaves from
a register near each lane's south edge at T+3, one cycle after the STW enters the pipes, with ``st_valid``
from a register at the top.

5.2 Load link
-------------

A load return carries 128 bits of data, the warp and register, and a lane mask. The load-store unit returns
loads in the order of their LDW operations, and may return a load before its LDW issues. The load buffer has
4 entries, one for each credit. Each lane writes its 32 bits and its mask bit into the entry that the top has
named for the next return, at the edge that the return arrives. The top holds the tags. An entry is freed
when it is written into the bank. ``ld_credit`` is high for the one cycle after the edge X that writes the load.

An LDW whose last collection cycle is T owns the write slot T+8 of its destination's bank, and the pair's
write-port rule counts it. A load that has arrived by edge T+5 is written in that slot. Every older read of
the register happens before T+8, and every older write lands at or before it, so neither a write-after-read
nor a write-after-write hazard can occur.

A load that arrives after edge T+5 is late. It is written at the first edge X, at least three edges after its
arrival, at which no pipe writes its bank, the oldest waiting load of a bank first. Its write blocks reads of
its word at X (section 4.4). While it waits, no pair whose destination falls in its bank enters the issue
register, so that pipe writes to the bank end within 8 cycles. A late load is therefore written within 11
cycles of its arrival, plus one for each earlier load waiting on the same bank. The scoreboard holds an
LDW's destination pending until its load is written.

6. Register port
================

The register port runs on ``clk_reg`` with a four-phase handshake. The requester holds ``reg_addr``,
``reg_we`` and ``reg_wdata`` stable while ``reg_req`` is high. The request, address and data are registered on
``clk_reg``, the request is synchronized into ``clk`` by two flip-flops, the access is made, and the core's acknowledge is synchronized back by two flip-flops. A
``clk_reg`` register then loads the read data into ``reg_rdata`` and raises ``reg_ack`` at the same edge. The
core clears its acknowledge when it sees ``reg_req`` low, and ``reg_ack`` falls after the same
synchronization.

The requester's part of the handshake is given in the interface document (Register port, section 4.1).

A uniform access is a one-cycle request to the issue stage, made at the first collection cycle after it is
seen. It takes the uniform read port for that cycle, and a pair's uniform read is moved to a later cycle.
A write therefore never meets a read of its word, and a pair whose uniform read is sampled after the write
sees the new value. The register port is never starved.

The register map is in the interface document. No register has a side effect on read, and a repeated write
leaves the same state, so an access repeated after a reset of one domain alone is harmless.

7. Clocks, resets, test and gating
==================================

7.1 Clocks
----------

``clk`` enters at the centre of the north edge. A balanced top tree drives the four lane clock pins at the
centre of each lane's north edge. Inside a lane the latency from the pin to the registers is about 300 ps,
taken from the lane's timing model. The top's own registers and macros hang on a branch delayed to match it,
so that every sink of the block arrives within the skew limit and paths from top registers into lanes see
ordinary hold. ``clk_reg`` drives only the register port's ``clk_reg`` side at the west end. Each clock may
run at any frequency up to its rated one, at any phase to the other.

7.2 Resets
----------

Each domain has a reset synchronizer of two flip-flops with asynchronous assertion and synchronous release,
built from the kit's set/reset flop and kept out of the scan chains. Every other flip-flop has a synchronous
reset or none, because the ASAP7 scan flop has no asynchronous reset. The synchronized core reset is
registered once more before it reaches the top's registers, and once more in the top and once in the lane
before it reaches a lane's registers. A synchronous reset reaches a gated flop only through its clock, so the
reset opens every clock gate of a register that has a reset. The lane enable register is held at 1 while the
core is in reset and for one cycle after it, so that each lane's reset register, which is on the lane's gated
block clock, takes the release. Data registers without reset keep their gates closed.

``sched_ready``, ``ld_credit`` and ``st_valid`` are low from the second rising edge of ``clk`` after ``rst_n``
falls, and ``reg_ack`` from the first rising edge of ``clk_reg`` after ``rst_reg_n`` falls. While the core is
in reset, no pair, load, store credit or register-port access is taken. ``clk_reg`` must run while
``rst_reg_n`` is low. Between accesses it may stop, and the core does not need it. The credit counters
start full: the block's store counter at 4 and the load-store unit's load counter at the buffer depth of 4.
No credit is owed at reset, so none can be lost around its release. ``rst_n`` is shared with the warp
scheduler and the load-store unit.

The block takes transfers from the fourth rising edge of ``clk`` after ``rst_n`` rises, and the register port
from the third rising edge of ``clk_reg`` after ``rst_reg_n`` rises. The minimum lengths below count every
stage that a reset must clear.

============ ======================================= =================================================
Reset        Minimum low time                        Terms
============ ======================================= =================================================
rst_n        8 clk periods                           synchronizer, distribution registers, lane enable,
                                                     gate latch, with margin
rst_reg_n    2 clk_reg + 4 clk periods               requester drops ``reg_req``, request synchronizer,
                                                     core acknowledge cleared
============ ======================================= =================================================

A reset of one domain alone has these effects. ``rst_n`` empties the queues, the issue stage and the load
buffer, clears the scoreboard, the reuse tags, the status bits, the control register and both counters, stops
every pipe and sets both credit counters full. Bank and uniform contents are kept, except the results of
operations still in flight, which may or may not be written. A register-port access that was not yet
acknowledged is made again after the reset if ``reg_req`` is still high. An acknowledge already given is kept
through the reset until ``reg_req`` falls, so that the requester sees exactly one acknowledge for each request
whatever the reset's length. ``rst_reg_n`` clears only the ``clk_reg`` side. An access in progress in the core
finishes, and its acknowledge is dropped when the core sees ``reg_req`` low. An access that ``rst_reg_n`` cuts
off before the core has started it may or may not be made, and is never acknowledged.

7.3 Scan
--------

Scan is full, with 20 chains that never mix clocks: 4 in each lane and 4 at the top (3 on ``clk``, 1 on
``clk_reg``). Flip-flops are replaced by SDFHx1 and stitched by location. The chains invert, because the scan
flop has only QN. Every clock gate's SE pin is held by ``test_mode``. In ``shift`` both clocks run at 100 MHz,
``test_mode`` and ``scan_en`` are 1, and the resets are held inactive.

7.4 Clock gating
----------------

Inside a lane a block-level gate at the clock pin is enabled by the top's lane enable register, which is set
while the lanes have an operation in flight or a load to write. Each FMA stage is gated by the valid bit of
the stage before. Each pipe side, the five stage gates of one pipe and the operand and reuse gates of its
three operand slots, takes its clock from a gate of its own beside the block gate, enabled by the lane enable
and by any enable of that side's gates, so that with one busy pipe the tree down to the other side's gates
stands still. Every other register group with a load enable (operand registers, reuse entries, W copies,
load entries, the store register, the write controls) has a gate driven by that enable. The load entries sit
ahead of the block gate, on gates enabled by the lane's ``ld_valid`` input, because a return can arrive while
the lane is idle. At the top the scoreboard is gated by warp and the other registers by function. Only
synchronizers, reset registers, gate enables, credit counters and the cycle counter run free. A bank macro's
read and write clocks are gated by its read and write enables, which are asserted only in cycles with an
access.

With one busy pipe slot 1 is empty in every pair, so the logic that serves it must stay still. Each operand
slot's reuse tags have two gates: the tags and ranks load on a hit or a mark, and the valid bits on a mark
or, while the slot holds a valid entry, on a pair that writes a register. Slot 1's fields below its opcode in
the link and spare registers of the queue load only when slot 1 holds an operation, because no field of a
NOP is used beyond its opcode. The issue stage also keeps the lane's selects still for operands and bank halves
that are not used (section 8).

``ld_data`` is defined only at an edge at which ``ld_valid`` is high, and the bench drives it with noise in
the other cycles. The top holds the lanes' load data at zero while ``ld_valid`` is low, so that the wires
into the lanes, the hold buffers on them and the load entries' data inputs stay still in those cycles.

8. Lane interface
=================

The lane's ports are given in the following table. Every lane input is registered in the lane or drives a
macro pin (the load entries take ``ld_valid`` on their gate enables), and every lane output leaves a register.
Times count edges of ``clk``: c is a collection cycle, T the issue cycle and X a bank write edge.

=============== ===== ====== ====== ========================================================================
Port            Dir   Bits   Edge   Use
=============== ===== ====== ====== ========================================================================
clk             in    1      north  core clock, at the centre of the edge
lane_reset      in    1      north  synchronous reset, active high
lane_enable     in    1      north  enable of the block-level clock gate
test_mode       in    1      north  holds every clock gate open
scan_enable     in    1      north  scan shift
scan_in         in    4      north  scan chain inputs
scan_out        out   4      north  scan chain outputs
read_enable     in    4      north  bank b read, sampled at c+1
read_address    in    28     north  bank b word in bits 7b+6:7b, sampled at c+1
operand_load    in    6      north  operand register s0a, s0b, s0c, s1a, s1b, s1c loads at c+2
operand_source  in    30     north  source code of each operand register, 5 bits each
reuse_load      in    6xE    north  reuse entry e of operand slot s (bit s*E+e) loads at c+2
uniform_data    in    64     north  uniform word read at c+1
launch          in    2      north  pipe s starts, valid with the operand registers in cycle T+2
launch_control  in    16     north  per slot s in bits 8s+7:8s: store, sat, abs[2:0], neg_c, neg_p, move
write_enable    in    4      north  bank b written at X
write_address   in    28     north  bank b word written at X
write_half      in    8      north  half h of bank b (bit 2b+h), qualified by this lane's mask bit
write_source    in    24     north  bank b half h source, 3 bits at 6b+3h: 0 R0, 1 R1, 4+e load entry e
load_entry      in    2      north  entry that the next load return fills
ld_valid        in    1      south  load return valid
ld_data         in    32     south  this lane's 32 bits of the return
ld_mask         in    1      south  this lane's bit of the return's mask
st_data         out   32     south  store data
=============== ===== ====== ====== ========================================================================

E is ``REUSE_ENTRIES``. Controls for a collection cycle c leave the top's issue register at c: read enables and
addresses go straight to the macro pins, and the other controls are registered in the lane at c+1 for use at
c+2. Launch controls leave a top register at T+1 and are registered in the lane at T+2. Write controls leave
a top register at X-2 and are registered in the lane at X-1. ``write_half`` of a load write is qualified in
the lane by the entry's mask bit.

The operand source codes are listed in the following table.

====== ==================================
Code   Source
====== ==================================
0-7    bank b, half h, as 2b+h
8, 9   uniform word, low and high half
10, 11 R of pipe 0 and pipe 1
12, 13 W of pipe 0 and pipe 1
14     constant 1.0 (0x3F800000)
15     constant -0.0 (0x80000000)
16+e   reuse entry e of the same slot
====== ==================================

An operand that is not read gets code 15, and the codes of an empty slot are sent once more when it follows
an operation. A bank half that no pipe writes gets the code of a load entry, the one being written or else
entry 0. The lane keeps a bank's write sources until that bank's next write, so a half left on a result
would follow the pipe in every cycle.

9. Sustained workload
=====================

The sustained workload is a 4x4 matrix transform of many vectors, the inner loop of a vertex or lighting
shader. The matrix M lies in uniform registers (M[j][i] in uniform register 8i+j) and each warp transforms
four vectors per loop iteration. The vectors are loaded by LDW before the measured window and the results
are stored after it, so the window holds only arithmetic.

Registers are allocated in order: v[p][i] in r(4p+i) and the accumulator acc[p][j] in r(16+4p+j). A pair
computes two outputs of one vector, slot 0 acc[p][jj] and slot 1 acc[p][jj+1] for jj = 0 or 2, from
v[p][i] (operand a), M (operand b, uniform) and the accumulators (operand c). The first term (i = 0) is an
FMUL. Pairs are ordered for i = 0 to 3, for vector pairs q = 0 and 1, for jj = 0 and 2, for p = 2q and 2q+1,
which spaces each accumulator chain by 8 pairs. Operand a carries a reuse mark in the jj = 0 pairs, whose
vector component is read again two pairs later in the same slot. The 16 warps run one loop iteration each,
one after the other.

Slot 0 and slot 1 read the same v[p][i], which costs one read, and their two accumulators share a word.
The vector component lies in bank 2(p mod 2) + i[1] and the accumulators in bank 2(p mod 2) + jj[1]. A pair
with i > 0 needs two cycles when it reads v[p][i] from the bank and the two banks are equal. The cycles of one
warp's 32 pairs are counted in the following table.

============ ==================== ==================== ====================
Term i       0 reuse entries      1 reuse entry        2 reuse entries
============ ==================== ==================== ====================
0 (FMUL)     8                    8                    8
1            12                   12                   12
2            12                   10                   8
3            12                   10                   8
Cycles       44                   40                   36
Rate         5.82                 6.40                 7.11
============ ==================== ==================== ====================

With two entries both vectors of a vector pair stay cached between their jj = 0 and jj = 2 pairs. With one
entry, the second vector evicts the first. The rate is 8 x 32 / cycles lane-FMAs per cycle. Two entries meet
the limit of 7.0, and one entry gives 6.4, near the customer's estimate of six. Three and four entries give
the same as two on this loop.

The setting is the one, of those that meet 7.0, whose lane comes nearest the estimate of 22,000 cells.
The first synthesis of each setting gave the lane 15,749, 16,421, 16,793 and 17,183 cells for 1 to 4
entries (run R01), so ``REUSE_ENTRIES`` is 4. The extra entries serve loops whose operands are reused at a
distance of three or four pairs in a slot.

The testbench measures the rate on the accepted pairs once the queue is full, when acceptance follows
issue, and prints ``FIGURE fma_per_cycle``.

10. Floorplan
=============

10.1 Outline
------------

The die is a rectangle. A north strip holds the top logic, the four lanes sit below it in a row at R0 with
channels of 5 um between them, and a south margin of about 3 um carries the load and store port buffers.
The lanes block M1 to M6 and M7 runs vertically, so only the strip carries horizontal top routing, and the
strip also carries the control broadcast to the lanes. The channels hold no cells. A top cell placed there
could reach the strip only by climbing the channel, and its nets to other channels would have to cross a
lane, which has no horizontal track free (run R06).

The register port, its synchronizers and the uniform macro are at the west end of the strip, the two queue
macros under the scheduler pins at the east end, and the issue stage and its broadcast registers between
them, above the lanes. The three top macros stand upright, as the lane's banks do. The uniform macro is at MY
with its pins facing east, and the two queue macros stand back to back, the west one at R0 and the east one
at MY, so that each faces the logic on its own side.

The macros were first placed at R90 with their pins facing south, to keep the strip low, and the queues at
the centre. At R90 a few pins of each macro had no detailed route. The turned pins all lie on one M4 line, so
each must leave it through a via to M5. Upright at the centre, where some 780 nets
cross the strip, the queues took half its height there and global routing did not converge. At the east end
few nets cross the strip, and there it converged (run R07).

The top's port buffers stand beside their pins, moved there after global placement. Placed next to their
loads, the input buffers of the load ports stood up to 130 um from their pins, and the hold buffers that
repair put in at those pins drove that whole wire at up to 0.403 ns of slew (run R10). The buffers of
``scan_en`` and ``test_mode`` stay where the placer puts them, because each drives an enable tree across the
die, and ``scan_en``'s buffer at its east pin cost 5.9 ps of setup in a trial (run R12).

10.2 Lane
---------

A lane is tall and narrow. Its four banks form two columns of two at the centre, the west column at MY and
the east column at R0, so that both pin edges face a central operand collector that holds the crossbar, the
reuse entries, the bypass and the write-data multiplexers. Pipe 0 lies between the collector and the north
edge, where the control pins are, and pipe 1 between the collector and the south edge, next to the load
buffer and the store register. The clock pin is at the centre of the north edge.

10.3 Layers and grid
--------------------

Lanes route M1 to M6 and the top M1 to M7. M8 and M9 carry power only. A lane has M1 and M2 rails, M5 and M6
straps and power pins on M6, with M5 straps joined to each bank's M4 rails. The top has rails and M5 and M6
straps in the strip and the channels, and M8 and M9 straps over the whole die. Over each lane, M7
straps join the lane's M6 straps to the M8 straps above them, because a via stack along the whole length of
a lane strap makes M7 wider than the 640 nm that the rules allow. The grid is fed from bumps at a 50 um
pitch on M9, VDD and VSS interleaved. Its straps are given in the table below.

======= ========== ===================== ===========================================================
Layer   Width (um) Pair pitch (um)       Extent
======= ========== ===================== ===========================================================
M5      0.12       2.16                  strip, channels and south margin, 1 um clear of the side edges
M6      0.288      5.4                   strip, channels and south margin, between the M8 pairs
M7      0.544      10.8                  over the lanes only
M8      1.5        5.4                   whole die
M9      1.8        6.0                   whole die, two or three straps of a net under each pad
======= ========== ===================== ===========================================================

10.4 Utilization
----------------

Utilization is standard-cell area, scan flops and clock gates included, plus macro area, over core area. It
is reported for a lane, for the strip (the top's own cells and macros over the strip) and for the whole die.
A lane is sized for 53% at its first placement with scan. The strip is sized for 53% as well, unless its
horizontal routing needs more height.

The lane is 56.16 x 125.28 um. The planned strip of 16 um came to 70.8% with the top's real cell count, so the
strip was made 21.6 um tall (run R02). With four reuse entries the lane stands at 54.4% and the strip at 57.7%
(run R04). The first global route of the top did not converge with that strip and cells in the channels, so
the channels were emptied and the strip made 25.92 um tall (run R06). Global routing still did not converge.
The strip is the top's only horizontal routing, and at the channel between lanes 2 and 3 some 940 nets of
the placed top cross it from west to east, about 230 of them the broadcast to the lanes. With the macros
upright and the queues at the east end (section 10.1), global routing converged at 34.56 um in one
placement and not in another, and at 38.88 um in 5 iterations (run R07). The strip is 38.88 um tall, so its
height is set by its routing, not by its cells. The die is 240.192 x 167.4 um, and the strip stands at 31.0%
and the whole die at 43.9% at the floorplan.

10.5 Outline at RTL freeze
--------------------------

Every placement region starts at 53% utilization at its first placement, and that fixes the outline at RTL
freeze. The outline goals are given in the following table.

=========== =================== ====================================================================
Level       Goal                Derivation
=========== =================== ====================================================================
Lane        at most 7,270 um2   the lane's cells, scan and banks at 53%; the lane is 7,036 um2 at 54.8%
Die         at most 36,700 um2  the frozen lanes, channels and south margin, with the strip at 53%,
                                which makes the strip about 23.8 um tall
=========== =================== ====================================================================

The lane meets its goal. The die does not. Four attempts on two outlines within the goal were made (run
R13): the strip at 23.76 um, the same with half the hold buffers, lanes of 43.2 x 164.16 um under a 27.0 um
strip, and the issue stage fenced beside the queues, which could not be legalized. In the first three
the top's cells spread over the whole width of the die in a band about 20 um tall, the latest clock
arrival rose from 433 ps to 500 to 620 ps, setup was 85 to 270 ps short, and hold repair ran out of
buffers or global routing did not converge. The die therefore stays at 240.192 x 167.4 um, and the goal
is open.

11. Budgets
===========

11.1 Clock
----------

The core clock's insertion delay from the ``clk`` port to every flop and macro clock pin must be at most
595 ps at SS, and its skew at most 100 ps. Arrivals are the latest rising arrivals without the OCV
derates, as the flat clock check measures them. The budgets are split as shown in the following table.

================================================= ===========
Term                                              Budget
================================================= ===========
Top tree, ``clk`` port to the lane clock pins      250 ps
Lane tree, clock pin to registers, root gate in   300 ps
Margin                                            45 ps
Insertion limit                                   595 ps
Skew inside a lane                                50 ps
Skew between the four lane clock pins             20 ps
Top branch against the lanes' mean arrival        30 ps
Skew limit                                        100 ps
================================================= ===========

The lane's skew budget was 40 ps and the pins' 30 ps. The routed lane of run R12 measures 250.8 to 299.0 ps
at SS (48.2 ps of skew) and 159.8 to 195.1 ps at FF from its clock pin, and its four clock pins in the die
lie within 18.3 ps of each other (99.5 to 117.8 ps). The 202 latest registers of a lane sit under two
leaf buffers that share a delay buffer with five others over 32 x 26 um, so their slew is 55 ps against
their neighbours' 24. Trials with smaller sink clusters, gate groups of four and a weaker root and delay
buffer gave the same or more skew after the tree (run R14), so the split was moved instead.

The lane of run R16 missed the budget: it measures 250.8 to 309.7 ps at SS from its clock pin, 59.0 ps
of skew: the pipes' first stage comes earliest, and the load buffer, whose registers hang on the lane's root
clock ahead of the block gate, latest (51.3 ps without it). In R16 the lane clock pins lay within 30.7 ps of
each other at SS and the flat skew was 117.9 ps, over the 100 ps limit (R16 record, section 5.4). The top's
ECO stage now takes out the tree builder's delay buffers that the routed wires do not need: on the same
lanes, run R17's lane clock pins lie within 19.3 ps and its flat skew is 82.7 ps at SS (R17 record, section
5.2). The lane's ECO stage now does the same for the lane's own sinks: on R18's routed lane it takes out four
delay buffers and the lane spans 234.1 to 272.4 ps, 38.3 ps, and the lane with the pipe side gates spans
222.3 to 270.1 ps, 47.8 ps, and gives 46.0 ps in its sign-off (R19 record, sections 2 and 4). The lane's
ECO stage also gives a register clock pin more than 45 um from its leaf buffer a buffer halfway, since the
tree builder moves each clock gate towards most of its registers and can leave one far out (R20 record,
section 3). The lane of run R22 gives 46.7 ps in its sign-off, and in R22's flat check each lane spans
48.6 ps at SS, its four clock pins lie within 22.9 ps, 2.9 ps over their budget of 20 ps, and the flat skew
is 73.0 ps, within its limit (R22 record). The budgets stand as set; the flat clock check bounds the
insertion delay and the skew, not the terms of the split.

11.2 Ports
----------

Port budgets count from the mean clock arrival at the registers. The setup uncertainty of 30 ps is taken
inside. The budgets are given in the following table.

======================= ============ ============ ============================================
Path                    Outside      Inside       Note
======================= ============ ============ ============================================
Scheduler link          470 ps       676 ps       registered next to the north pins
Load and store links    590 ps       556 ps       registered in the lanes at their south edge
Register port           4 ns         5.97 ns      on ``clk_reg``
Lane inputs             647 ps       499 ps       55% of the period outside the lane
Lane outputs            647 ps       499 ps       55% of the period outside the lane
======================= ============ ============ ============================================

A lane input that drives a bank address pin leaves 444 ps for the wire after the macro's setup time of 55
ps (50 ps with the 10% derate). The uniform word reaches the lanes within 647 ps of the clock, of which the
uniform macro's read takes 240 ps.

A lane's timing model gives its input pins no slew limit, so the top's constraints hold every pin of the
design, the lane pins included, to 280 ps, below the kit's 320 ps. That is the slew that the top guarantees
at a lane input, and the lane's flow takes it at every data input for setup, so that the wire inside a lane
from its pin to its port buffer stays within the kit's 320 ps. The lane's sign-off keeps a BUFx4 at each
input, as the sign-off drive rule asks, and the final lane is timed once more with 280 ps at its data inputs
in ``func`` mode at SS and FF. In R12's top the lane pins saw at most 293 ps at SS (median 130 ps), when the
top's limit was still 320 ps.

The flat timing check judges each pin against its own level's limit. A pin inside a lane whose net is
driven inside the same lane answers to the lane's own limit, which is the kit's 320 ps since the lane's
constraints set none. Every other pin, a lane pin on a net that the top drives included, answers to the
top's 280 ps.

11.3 Static IR drop
-------------------

The IR-drop limit of 3% holds at 1.25 times full-load power, so it is 2.4% at full-load power. The drops
of the two levels add, so the limit is split 2 to 1: 1.6% for the top's grid and 0.8% for a lane's own
grid. Each SRAM counts 1.0 mW at one access per cycle.

11.4 Power and threshold voltage
--------------------------------

At the typical corner, standard-cell power with the block idle must be at most 15% of full load, and with
one pipe per lane busy at most 60%. At most 25% of the cells may be SLVT. At least 92% of the flip-flops sit
behind clock gates, at block and at pipe level.
