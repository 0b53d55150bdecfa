==========================================
R14 Clean rebuild with make signoff
==========================================

1. Run
======

Both levels were built by ``make -j3 signoff`` from a clean clone with an empty build folder, at the thread
counts that the Makefile now pins (the lane and the top's routing and ECO with 10, the top's stages to global
route with 4). The lane's stages ran from commit ``fb16e47`` and the rest from ``a83c06b``, whose lane inputs
are the same, so make kept the lane. The changes against R12 are the following:

- The lane's flow gives every data input a slew of 320 ps, which the top guarantees at the lane pins, in place
  of a BUFx4 driver. The lane's sign-off keeps the BUFx4 of the sign-off drive rule.
- The top's scan chains run clock gate by clock gate.
- The top's hold margin at the clock tree is 10 ps instead of 20 ps.

2. Trials
=========

2.1 Top scan order and hold margin
----------------------------------

The following trials started from R12's top floorplan and lane views and were judged at global route. The
hold buffers are those that the tree stage put in.

==================================== ========== ========== ========== ==========
Figure                               R12        Trial 6    Trial 7    Trial 8
==================================== ========== ========== ========== ==========
Chains by clock gate                 no         yes        yes        yes
Hold margin at the tree (ps)         20         10         15         10
Root and delay buffer                BUFx12f    BUFx4      BUFx12f    BUFx12f
Scan wire, pin to pin (um)           9,537      15,558     15,558     15,558
Hold buffers at the tree             3,506      1,220      1,216      907
Setup after the tree (ps)            +16.9      -9.6       +20.0      +20.0
Latest clock arrival (ps)            433.1      522.9      433.0      433.0
Setup at global route (ps)           +14.0      +16.0      +4.6       +18.9
Hold at global route (ps)            +20.1      +10.0      +5.5       +10.1
Overflow                             0          0          0          0
==================================== ========== ========== ========== ==========

In R12's order most shift paths crossed from one clock gate's flops to another's, across the gates' skew,
and hold repair buffered them. In gate order each chain crosses between gates only once a gate, for 60% more
scan wire. The weaker root buffer of trial 6 also serves as the tree's delay buffer, and it made the top's
branch 90 ps later, so it was not taken. Trial 8 was taken.

2.2 Lane clock tree
-------------------

The lane's own tree in R12 had been reported as 224 to 314 ps with 90 ps of skew. Those figures compare
derated early and late arrivals. Measured as the flat clock check measures, without the derates, R12's
routed lane spans 250.8 to 299.0 ps at SS (48.2 ps of skew) and 159.8 to 195.1 ps at FF (35.3 ps). The 202
latest registers hang under two leaf buffers that share one delay buffer with five others over 32 x 26 um,
and see 55 ps of slew against their neighbours' 24 ps. The tree builder balanced them with no wire on the
clock nets, and the routed tree came out 64 ps slower than its estimate.

The following trials started from R12's placed lane and were judged after the tree, by the tree builder's
estimate with derates. None reduced the skew, so the tree was left as it is and the lane's skew budget was
moved to 50 ps (specification, section 11.1).

=================================================== =========== =========== =========== ===========
Trial                                               Hold bufs   Setup (ps)  Latest (ps) Skew (ps)
=================================================== =========== =========== =========== ===========
R12 settings                                        1,855       +43.1       305.3       83.9
Sink clusters of 20 um                              1,855       +43.1       305.3       83.9
Root and delay buffer BUFx8                         1,904       +44.8       336.9       90.5
Root and delay buffer BUFx4                         2,268       +29.6       406.8       124.9
Gate groups of 4, clusters of 20 um, root BUFx4     2,224       +30.9       409.9       126.5
=================================================== =========== =========== =========== ===========

3. One-pipe power
=================

R12's one-pipe run takes 24.207 mW of the full load's 40.346 mW of standard-cell power at TT (59.998%), an
estimate on the fakeregfile macros' typical views. The power of each cell in R12's three bench runs was
grouped by hierarchy and kind. The pipe 1 side of every lane (pipe, result copy, operand slots 3 to 5 and
their reuse entries) falls from 14.17 mW to 0.47 mW in the one-pipe run, so its gating works. The ratio is
held at 60% by power that every run pays, as the following table gives.

============================================================ ========== ========== ==========
Item                                                         Full (mW)  One pipe   Idle (mW)
============================================================ ========== ========== ==========
Lane delay buffers (38 a lane, BUFx12f)                      1.211      1.210      0.317
Lane trunk buffers below the block gate                      0.841      0.840      0.005
Top delay buffers (57, BUFx12f, never gated)                 0.486      0.486      0.486
Load data from the bench while ``ld_valid`` is low           0.466      0.464      0.465
Lane operand source gate and its 30 flops                    0.33       0.33       0.002
Top issue gates enabled in every cycle                       0.276      0.276      0.003
============================================================ ========== ========== ==========

The estimated effect of each change, cumulative, is 58.7% for delay buffers of BUFx4, 58.2% with load data
held while ``ld_valid`` is low, and 57.8% with a source gate for each pipe. The weaker delay buffer moves the
lane's latest arrival from 305 to 407 ps and the top's from 433 to 523 ps (section 2), and the other two
are RTL changes to the frozen design, so none was made. The ratio stays open.

4. Results
==========

4.1 Lane
--------

The lane was built in 47 minutes, from its floorplan to 0 router violations, while other runs shared the
machine. Its port buffers moved beside 308 pins. The flow gave setup +26.8 ps and hold +15.1 ps at global
route, after 1,901 hold buffers at the tree. The whole sign-off run took 9.7 minutes and failed::

    FAIL  electrical   7 of 13 items passed, 53 s
            fail slew/func/SS: 40 pins over; worst u_collector.g_slot[3].u_operand_gate.u_icg/SE 0.4074 ns (at most 0.32)
    FAIL  record       21 of 22 items passed, 0 s
            fail setup_slack_ns: 0.018391, recorded as 0.064126 (within 0.0235)
    SIGNOFF FAIL fma_lane (not signed off): 26 passed; failed: electrical, record

The 40 pins are the clock gates' SE pins on the ``test_mode`` tree, 0.33 to 0.41 ns at SS. The lane's flow
repaired slew at global route without the margins that the top has used since R07, and the extraction read
the tree slower than the estimate. The record check fails because the figures moved against R12's recorded
ones, as they must after the changes above. The lane's flow now repairs with the top's margins
(-slew_margin 35, -cap_margin 20). The lane was taken again from R14's clock tree database with them, to
global route, detailed route (0 violations) and extraction, and its sign-off electrical and slack checks
passed::

    PASS  electrical   13 of 13 items passed, 361 s
    PASS  slack        36 of 36 items passed, 361 s
    figures: period_ns=1.176 setup_slack_ns=0.042316 hold_slack_ns=0.012392

That lane was not taken through a whole sign-off run. ``make lane-input-slew``, which times the final lane
with 280 ps at every data input, failed on R14's lane and passed on the lane with margins, as the following
lines give::

    R14       FIGURE func SS  inputs  282 at 280 ps  setup   -18.9 ps  hold   35.0 ps   max slew misses 41
    R14       FIGURE func FF  inputs  282 at 280 ps  setup   110.7 ps  hold   10.7 ps   max slew misses 25
    margins   FIGURE func SS  inputs  282 at 280 ps  setup     5.1 ps  hold   35.8 ps   max slew misses 0
    margins   FIGURE func FF  inputs  282 at 280 ps  setup   137.4 ps  hold   12.4 ps   max slew misses 0

R14's worst path there ends at a pipe 1 clock gate behind the slow ``test_mode`` tree. The lane's other own
checks pass on R14's final lane: its views and pin order (319 pins, north 253 and south 66, as in the LEF),
gating (2,321 of 2,321 flops, each pipe 100%), SLVT share (14.9% of 19,738 cells), utilization (54.9% at
placement), the four-state reset simulation, and the scan shift through its 4 chains of 2,321 flops. R14's lane figures
are compared with R12's in the following table.

=================================== ============== ==============
Figure (sign-off)                   R12            R14
=================================== ============== ==============
Setup, func SS                      +64.1 ps       +18.4 ps
Hold, func FF                       +2.8 ps        +10.7 ps
Clock skew (sign-off's measure)     -              59.8 ps
Power (TT, workload)                13.28 mW       13.34 mW
IR drop                             0.24%          0.20%
Cell area                           2,772 um2      2,770 um2
Router violations, DRC              0, 0           0, 0
Mutants                             27/30, 15/20   27/30, 15/20
=================================== ============== ==============

4.2 Top
-------

The top gave setup +117.1 ps at placement, and its tree took 1,032 hold buffers (3,506 in R12) with setup
+17.9 ps and hold +8.5 ps after repair. Global route had 0 overflow, setup -4.5 ps and hold +9.6 ps. The
negative path is the ``scan_en`` tree from the east edge to the register port's SE pins at the west end,
under its set_max_delay, and ``clk``'s own worst path had +10.1 ps. The top's whole design is now held to
280 ps of slew, and its ``scan_en`` tree took more buffers than in R12.

Detailed routing with 14 threads ended with 0 violations in 1 hour 47 minutes, against R12's 79 minutes
with 10 threads, while the lane trial and CI shared the machine. The ECO stage's reading of the extracted
routing and its repair are compared with R12's in the following table.

======================================== ============== ==============
ECO stage (``5_3_eco.rpt``)              R12            R14
======================================== ============== ==============
Setup, extracted, before repair          -37.0 ps       -28.2 ps
Hold, extracted, before repair           +5.2 ps        +4.6 ps
Cells resized                            7              5
Hold buffers                             27             4
Setup after repair                       +10.7 ps       +12.0 ps
Hold after repair                        +16.7 ps       +8.9 ps
Nets changed, routed again               73             178
======================================== ============== ==============

The run was stopped during the ECO stage's new route, so the top's sign-off, the own checks
and the views were not reached, and R14 gives no sign-off figure of the top. R12 remains the last run in
which the top was routed and signed off.
