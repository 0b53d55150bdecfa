=====================================
Flufftail-FMA Interface Specification
=====================================

1. Ports
========

The block has four interfaces on the core clock ``clk``, the register port on ``clk_reg``, and the test
ports. Every output leaves a register. Port delays are budgets outside the block, counted from the mean
clock arrival at the block's registers.

1.1 Port list
-------------

The ports are listed in the following table.

=============== ===== ====== ======== ========= =============================================================
Port            Dir   Bits   Clock    Edge      Use
=============== ===== ====== ======== ========= =============================================================
clk             in    1      -        north     core clock, 850 MHz
rst_n           in    1      -        north     core reset, active low, asserted asynchronously
sched_valid     in    1      clk      north     a pair is offered
sched_op        in    92     clk      north     the pair, slot 0 in bits 45:0
sched_ready     out   1      clk      north     the block takes a pair at an edge with valid and ready
ld_valid        in    1      clk      south     a load return is delivered
ld_data         in    128    clk      south     lane i's 32 bits in bits 32i+31:32i
ld_warp         in    4      clk      south     warp of the load's register
ld_reg          in    6      clk      south     the load's register
ld_mask         in    4      clk      south     lanes that write the load
ld_credit       out   1      clk      south     one load buffer entry is freed
st_valid        out   1      clk      south     store data is delivered
st_data         out   128    clk      south     lane i's operand c in bits 32i+31:32i
st_credit       in    1      clk      south     one store buffer entry is freed in the load-store unit
clk_reg         in    1      -        west      register port clock, 100 MHz, asynchronous to clk
rst_reg_n       in    1      -        west      register port reset, active low, asserted asynchronously
reg_req         in    1      clk_reg  west      request, held until acknowledged
reg_we          in    1      clk_reg  west      write
reg_addr        in    8      clk_reg  west      register address
reg_wdata       in    32     clk_reg  west      write data
reg_ack         out   1      clk_reg  west      acknowledge
reg_rdata       out   32     clk_reg  west      read data, valid while reg_ack is high
test_mode       in    1      -        east      scan test mode, holds clock gates open
scan_en         in    1      -        east      scan shift enable
scan_in         in    20     -        east      scan chain inputs
scan_out        out   20     -        east      scan chain outputs
=============== ===== ====== ======== ========= =============================================================

1.2 Port timing
---------------

The budgets outside the block are given in the following table. Each input is driven by a BUFx4 cell and
each output drives 5 fF.

=================== ================ ================
Interface           Input delay      Output delay
=================== ================ ================
Scheduler link      470 ps           470 ps
Load and store      590 ps           590 ps
Register port       4 ns             4 ns
=================== ================ ================

2. Scheduler link
=================

The link is a valid/ready interface. The block takes the pair on ``sched_op`` at every rising edge of ``clk``
at which ``sched_valid`` and ``sched_ready`` are both high. ``sched_ready`` is registered and may fall while
``sched_valid`` is high. The scheduler may change ``sched_op``, or lower ``sched_valid``, at any edge that did
not take the pair. While its head pair waits, the block takes pairs until it holds 35, the head pair included.
A pair is executed in the order of acceptance. Its timing is given in the specification (Issue, section 4.1).

3. Load and store links
=======================

3.1 Load return
---------------

A load return is delivered at a rising edge at which ``ld_valid`` is high. It needs a credit: the load-store
unit starts with 4 credits after reset, spends one for each return and regains one for each cycle in which
``ld_credit`` is high. Returns come in the order of their LDW operations. A return may arrive before or after
its LDW enters the block. ``ld_warp`` and ``ld_reg`` equal the LDW's warp and destination. Lane i writes its 32
bits when ``ld_mask`` bit i is set.

3.2 Store data
--------------

A store is delivered at a rising edge at which ``st_valid`` is high, one for each STW in program order. The
block starts with 4 store credits after reset, spends one for each STW and regains one for each cycle in
which ``st_credit`` is high. ``st_data`` holds the STW's operand c of every lane, whatever its lane mask, and keeps it until the next
store. A core reset is the exception: a store already launched when ``rst_n`` is asserted is discarded
without ``st_valid``, but it may still load ``st_data``, so after a core reset ``st_data`` is defined only
from the next store.

4. Register port
================

4.1 Handshake
-------------

The register port is a four-phase handshake on ``clk_reg``.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them until
   it samples ``reg_ack`` high.
2. The block makes the access, and raises ``reg_ack`` with ``reg_rdata`` valid at one ``clk_reg`` edge.
3. The requester must lower ``reg_req`` no later than the second ``clk_reg`` edge after the edge at which it
   samples ``reg_ack`` high.
4. The block lowers ``reg_ack``. The requester may raise ``reg_req`` for the next access at the first edge at
   which it samples ``reg_ack`` low.

``reg_rdata`` holds its value until the next read is acknowledged. At the nominal clocks ``reg_ack`` rises at
the third ``clk_reg`` edge after the edge that first samples ``reg_req`` high.

4.2 Register map
----------------

The registers are listed in the following table. Reads have no side effect. A write to a read-only register
or an unused address is ignored, and a read of an unused address returns 0. Bits that the table does not
name read 0, and writes to them are ignored.

========= ============ ====== ========== ====================================================================
Address   Name         Type   Reset      Contents
========= ============ ====== ========== ====================================================================
0-127     uniform      RW     none       uniform register u
128       control      RW     0          bit 0 count_enable: the two counters count while it is 1
129       status       RW1C   0          bit 0 illegal: an opcode 7 was issued; bit 1 busy (read only)
130       cycles       RO     0          core cycles counted while count_enable is 1
131       fma_count    RO     0          lane-FMAs written while count_enable is 1
========= ============ ====== ========== ====================================================================

``busy`` is 1 while a pair is queued or in the pipes or a load return waits in the buffer to be written. An
issued LDW whose return has not arrived does not count. A lane-FMA is one FFMA, FMUL or FADD result written in
one lane. Both counters wrap at 2^32. Writing 1 to bit 1 of ``control`` clears both counters, and the bit
reads 0.

5. Ordering and outcomes
========================

Where two requests can meet on one register or resource, the outcome is given in the following table.

============================================= ==============================================================
Case                                          Outcome
============================================= ==============================================================
Consumer issued 6 or 7 cycles after its        takes the producer's result through the bypass, in every
producer, lane mask 1111                       lane
Consumer of a producer with a partial mask     waits until the bank is written, so that masked-off lanes
                                               read their old value
Read of a word at the edge that writes it      never made; the read moves to a later cycle
Slot 1 reads or writes slot 0's destination,   the pair is split, slot 0 first
or writes a register that slot 0 reads
Two destinations in different words of one     the pair is split
bank
LDW after an older reader or writer of its     the load is written at the LDW's issue cycle + 8 or later,
register                                       after every older read and write
Load return before its LDW                     buffered until the LDW's write slot
Load return against a pipe write to its bank   the pipe write keeps its slot, the load waits
Operand with a reuse mark whose register the   not entered into the reuse cache
pair writes
Reuse mark on a uniform operand                ignored
Register-port uniform write against a pair's   the write is made first, and the pair's read is moved a
read of the same word                          cycle later and sees the new value
Register-port uniform read against a pair's    the register port takes the read port first
uniform read
Two STW in one pair                            the pair is split
STW without a store credit                     the pair waits
Core reset during a register-port access       an access not yet acknowledged is made again after reset,
                                               and a given acknowledge is kept until ``reg_req`` falls, so
                                               the requester sees one acknowledge
Register-port reset during an access           the core finishes the access and drops its acknowledge
                                               when ``reg_req`` is low
Credits around a reset                         none owed: both counters restart full
============================================= ==============================================================

6. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer. The block takes a pair, a
load return or a store credit from the fourth rising edge of ``clk`` after ``rst_n`` rises, and a
register-port request from the third rising edge of ``clk_reg`` after ``rst_reg_n`` rises. The minimum
lengths and the effects of each reset are given in the specification (Clocks, resets, test and gating,
section 7.2). Bank contents and uniform registers survive a core reset, except results of operations in
flight.
