===============================================
R05 Register-port reset case and first mutants
===============================================

1. Register port across a core reset
====================================

The bench's ``resets`` run failed on 8 of 15 seeds in the case that asserts ``rst_n`` at its minimum length in
each cycle of a register-port read. On seed 2 the core had acknowledged the read when ``rst_n`` fell. The
reset cleared the acknowledge after about 3 cycles, which reached the requester as a one-period ``reg_ack``.
The core then made the read again because ``reg_req`` was still high, and its second acknowledge arrived
after the requester had started the next access::

    ERROR 80940.0 ns register requester: reg_ack rose with no request (requesting 1, reg_req 0)

A longer minimum reset would not have covered it, because the port registers the request on ``clk_reg``
before its synchronizer, one period more than the specification had counted. The core now keeps an
acknowledge already given through a reset until ``reg_req`` falls, and makes again only an access not yet
acknowledged. The run passed on 14 of 14 seeds after the fix, and all eight bench runs passed at both
levels.

2. Mutants
==========

``signoff run --only mutants`` at the top caught 24 of 30 mutants over all modules (80%, the bar is 85%) and
15 of 20 in control logic on its first run. Two survivors were answered: the bench now checks that
``st_data`` holds between stores (a store register that clocked every cycle had survived), and the
functional configuration holds ``test_mode`` at 0, so a mutant seen only through a clock gate's test pin is
set aside. The second run passed both bars.

The survivors that remain are listed in the following table. Each needs a better test.

===== ================================================================= ==========================================
No.   Mutant                                                            Why no run sees it
===== ================================================================= ==========================================
0     collector's bank read enable stuck at 1                            an extra read changes only power
3     one scoreboard bit cleared by a write hit                          no case hits warp 8, register 7 then
6     reuse invalidation without a destination                           costs reuse hits, seen only in timing
23    a write-control gate's test pin stuck at 1                         scan mode only
92    lane 2's reset stuck inactive                                      lane 2 holds no state that reset shows
95    reuse ranking of slot 2 touches every entry                        changes which entry is replaced
100   reuse ranking of slot 1 touches every entry                        changes which entry is replaced
101   reuse tag gate of slot 0 misses a mark                             loses hits, seen only in timing
107   lane enable held by a stuck head valid                             changes only power
===== ================================================================= ==========================================

At the lane the first run caught 21 of 30 (70%). Every arithmetic case of the vectors had sat in slot 0, so
pipe 1 met no special value, and 7 of the 9 survivors were in it. The vectors now alternate between the
slots, and the lane passes both bars. Its remaining survivors are listed in the following table.

===== ================================================================= ==========================================
No.   Mutant                                                            Why no run sees it
===== ================================================================= ==========================================
12    the lane's reset stuck inactive                                   the valid bits settle from random state
15    a pipe stage gate's test pin stuck at 1                           scan mode only
23    operand mux code 14 read as 15 in slot s0c                        s0c never takes the constant 1.0
90    load entry 1 gate enabled without ld_valid                        the entry is rewritten before it is used
94    source-code register gate enable inverted                         codes are reloaded with every capture
100   load entry 2 gate enabled without ld_valid                        the entry is rewritten before it is used
===== ================================================================= ==========================================

Survivors 6, 95, 100 and 101 of the top change only the issue rate. A check of the cycle count of every program
against the model's issue-rate estimate would catch them.
