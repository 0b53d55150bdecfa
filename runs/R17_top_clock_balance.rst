======================================
R17 Top clock balance in the ECO stage
======================================

1. Aim
======

R16's top failed two own checks, both from its clock tree (R16 record, section 5.4): the flat clock skew was
117.9 ps against 100 ps at SS, and flat hold at FF missed by 3.3 ps from ``scan_en`` to 14 of the queue's scan
enables. The tree builder delays the top's branch as a whole to the lane model's longest clock path and
balances the four lane clock pins on its own wire estimate, which put two and three delay buffers on lanes 1
and 2 that the routed wires did not need. Judged at global route with placement parasitics the same top reads
98.6 ps, so the fix is made where the routed wires are known: in the ECO stage, which routes the whole top
again in any case.

2. Change
=========

The change was made on branch ``top-clock-balance``, commit ``bb9801e``, and merged into ``main`` at commit
``140ef7c`` before R17 ended, so that the release candidate run R18 holds it (R18 record).

- ``flow/lib/clock_balance.tcl``, sourced by the ECO stage inside its incremental routing window, with the
  extracted parasitics read. It estimates the flat skew from the top's own ``clk`` sinks and, for each lane,
  its clock pin plus the lane model's shortest and longest clock paths (207.1 and 280.2 ps at SS). It takes
  out the tree builder's delay buffers above the top's branch root and the lane clock pins one at a time, the
  one that lowers the estimate most first, while the estimate falls by at least 2 ps.
- ``flow/flufftail/eco_setup.tcl``, read by the ECO stage only, so that the earlier stages keep their content
  stamps: the balance's settings, and ``scan_en`` among the inputs whose hold is repaired against the earlier
  flat mean arrival.

3. Run
======

R17 is ``make -j3 signoff`` of ``bb9801e`` in a clone whose build folder holds a copy of R16's lane, kit and
top databases. The content stamps took every stage up to the top's detailed route from R16, and the ECO
stage ran again with the change. On R16's extracted routing it gave, with the derates of the constraints
(the flat check measures without them):

=================================== ============== ==============
Figure (ECO stage, SS, derated)     Before         Step's model
=================================== ============== ==============
Top's ``clk`` sinks                 378.2-452.8    309.2-383.8
Lane clock pins                     88.6-124.4     88.6-104.9
Flat skew estimate                  157.1 ps       89.3 ps
=================================== ============== ==============

The step counts each removed buffer as its own delay. A test session on the same database, which ran the
step and stopped before the repair (the script is not in the repository), timed the top again after the
removal: the top's branch root moved from 176.9 to 109.6 ps and the lane clock pins lay between 88.6 and
106.9 ps.

It took out five delay buffers: ``delaybuf_55_clk`` (20.2 ps, above the top's branch and lane 1),
``delaybuf_50_clk``, ``delaybuf_53_clk`` and ``delaybuf_52_clk`` (18.5, 15.2 and 15.2 ps, above the top's
branch) and ``delaybuf_2_clk`` (19.5 ps, above lane 2). The top's branch moves 69.0 ps earlier and lanes 1
and 2 about 20 ps. The repair that follows read setup -33.0 ps as in R16 and repaired it to +11.5 ps; hold
repair found 124 endpoints and put in 81 hold buffers (R16: 128 and 118), and 231 nets changed (R16: 302).

The ECO stage's new route of the whole top took 3 hours 56 minutes to 0 violations (R16: 163 minutes); it
shared the cores with run R18 for part of that time, and needed 16 passes against R16's 15, with 51
violations left at the tenth against R16's 7. The wire length came out at 212,330 um (R16: 212,344 um).

5. Results
==========

The run went on in the same clone from the ECO stage after the machine stopped it in its first new route,
so the ECO stage ran twice from the same inputs; the second run repeated the first's figures up to the point
where the first had stopped (5,119 violations at the route's third pass in both).

5.1 Sign-off
------------

The lane's whole sign-off, on R16's lane databases, gave SIGNOFF PASS with 28 checks passed, with R16's
figures. The top's whole sign-off gave SIGNOFF OPEN, 28 checks passed, open only on the outline goal (die
40,208 um2 against 36,700 um2, in the pending list); the record check passed against R16's recorded figures.

=================================== ============== ==============
Figure (top sign-off)               R16            R17
=================================== ============== ==============
Setup, func SS                      +13.8 ps       +11.2 ps
Hold, FF                            +7.7 ps        +7.5 ps
Worst slew (limit 0.28 ns)          0.270 ns       0.276 ns
IR drop VDD, VSS                    0.84%, 1.23%   0.84%, 1.23%
Power                               62.25 mW       62.22 mW
Wire length                         212,344 um     212,330 um
Cell area                           2,807 um2      2,803 um2
Clock skew (sign-off)               70.3 ps        70.1 ps
Port register skew (sign-off)       35.7 ps        35.4 ps
=================================== ============== ==============

5.2 Own checks
--------------

Both own checks that R16 failed pass on R17's final netlists:

=================================== ============== ==============
Figure (flat, final netlists)       R16            R17
=================================== ============== ==============
Clock insertion, SS                 429.0 ps       386.6 ps
Earliest sink, SS                   311.1 ps       303.9 ps
Clock skew, SS (limit 100 ps)       117.9 ps       82.7 ps
Clock insertion, FF                 278.2 ps       257.8 ps
Clock skew, FF                      67.2 ps        62.2 ps
Lane clock pins, SS                 101.8-132.5    101.8-121.1
Skew inside each lane, SS           59.0 ps        59.0 ps
Setup, func SS                      +13.8 ps       +11.2 ps
Hold, func FF                       -3.3 ps        +7.5 ps
Hold, shift FF                      +7.7 ps        +7.5 ps
=================================== ============== ==============

The flat skew is 17.3 ps inside its limit, and the lane clock pins lie within 19.3 ps of each other at SS,
inside the 20 ps budget (specification, section 11.1). The latest sink is a load data register of lane 2
and the earliest a destination register of the issue stage's head slot. The worst setup path runs from the
issue stage's warp select register to its own head slot's clock gate (+11.2 ps), and the worst hold path at
FF from one head slot's lane mask register to an issue slot's (+7.5 ps); ``scan_en`` no longer sets the flat
hold. The flat timing check finds no slew miss at either level; 64 lane pins at SS and 32 at FF lie between
the top's 280 ps and the lane's 320 ps on nets that the lane drives, as in R16.

Scan shift, the four-state reset simulation, lane-input-slew, gating (whole block 99.7%), SLVT share (15.8%
of 98,990 cells), utilization and the bank enables on the RTL and on the final netlists pass as in R16.

``make power-ratios`` on R17's final netlists, at TT with the bench's activity (estimates on the fakeregfile
macros' typical views):

======================== ============== ==============
Run                      R16 cells      R17 cells
======================== ============== ==============
Full load (workload)     39.895 mW      39.860 mW
One pipe per lane        23.691 mW      23.658 mW
Idle                     2.121 mW       2.075 mW
One pipe / full load     59.4%          59.4%
Idle / full load         5.3%           5.2%
======================== ============== ==============

The five delay buffers taken out of the top's tree and the 37 fewer hold buffers move each run by less
than 0.05 mW; the one-pipe ratio stays short of the 58% goal (section 4).

5.3 The make target
-------------------

``make -j3 signoff`` ended with every own check passing (16 of 16) and failed only because the top's
sign-off is SIGNOFF OPEN on its outline goal: ``make signoff failed: signoff-flufftail``. The last run before
it in which every own check passed is R12.

4. One-pipe power: what a gate above one pipe could take
========================================================

R16's one busy pipe per lane took 59.4% of full-load power against the 58% goal, and its lanes' trunk below
the block gate took 1.997 of its 2.077 mW with one pipe busy (R16 record, section 5.6). ``make
power-breakdown`` now splits that trunk by the pipe whose side, its five stage gates and its three operand
slots, all the sinks of a trunk cell belong to (commit ``dd66042``). On R16's power dumps and final lane
netlist it gives, for the four lanes at TT with the bench's activity (estimates on the fakeregfile macros'
typical views):

=================================== ======= ========= ========= ========= =========
Trunk below the block gate (R16)    Cells   Full mW   One mW    Idle mW   One/full
=================================== ======= ========= ========= ========= =========
shared by both pipes' sides         208     1.420     1.419     0.012     99.9%
pipe 1's side only                  128     0.474     0.395     0.006     83.4%
pipe 0's side only                  92      0.183     0.183     0.003     99.9%
Total                               428     2.077     1.997     0.021     96.1%
=================================== ======= ========= ========= ========= =========

The bench's one-pipe run keeps pipe 0 busy, so a clock gate above pipe 1's side, opened by any of its
stage or slot gates' enables, could take at most 0.395 mW of the one-pipe run on R16's tree: 23.30 of
39.90 mW, 58.4%, short of the goal on its own. Power that runs in every run counts less, since it leaves
the full-load run too: the goal needs 0.552 mW out of the one-pipe run alone, or 1.314 mW out of both. The
lanes' delay buffers (0.978 mW, 27 of each lane's 38 being BUFx12f at 6 to 13 uW each) and the top's
(0.500 mW) are such power. A gate above each pipe's side together with a lane tree built without BUFx12f
(R16 record, section 8: 8% less clock power in a proxy that counts the whole tree ungated) could reach the
goal by this arithmetic; neither was built, because both change the lane's tree and need a whole new run
of both levels, and the gate changes the frozen RTL.
